Release 3.1
===========

Release 3.1 lays out the two-engine derivative from release 3.0's RTL, built with the define
``CLUSTER_REFINER_ENGINES`` at 2, in its own frozen outline beside the four-engine release, and
meets the two mutants that have survived since release 2.0 with white-box checks. This record gives
the outline, the floorplan and its first runs, the mutant checks, the two-engine figures against
the four-engine ones, and what failed or was not run. The release run has not been made yet, so
release 3.1 is not signed off and not tagged, although the two-engine configuration gave SIGNOFF
PASS on the working tree.

Outline and floorplan
---------------------

Synthesis of the frozen RTL at 709 ps (``make BUILD=two_engine synth``) gave 34,228 cells, 10 of
them macros, 6,123.8 um2 of standard cells and 11,992 flops. With the scan swap (874.2 um2) and the
5,640.3 um2 of macros, 64% of the core less the keep-out needs 20,647 um2, and the 181.44 x 120.96 um
die comes nearest (64.0%), inside the locked range of 21,170.0 to 21,947.5 um2. The floorplan
document, section *Two engines*, gives the derivation and the bands: four channels of 6.048 um and
an AHB gap of 35 placement steps (14.97 um between the placed macros).

The flow is the four-engine flow. Its outline, channels and pin positions moved into
``flow/settings/four_engine.tcl``, and ``flow/settings/two_engine.tcl`` gives the derivative's. The
macro script derives the AHB gap from the core width when the settings give none, and the pin script
places pins by side when the settings give no positions. The four-engine floorplan database came out
byte-identical after the change, and so did its placed and routed DEF after the spare fix below
(sha256 9a2ee3c7... for the routed DEF, that of release 3.0's rebuild).

First runs
----------

============================ ========== ========== ========== ========== ============ ========
Run (commit)                 Stage      Setup (ps) Hold (ps)  Overflow   Cells        Area um2
============================ ========== ========== ========== ========== ============ ========
First layout (32caae6)       Placed     +22.5      +19.5                              
First layout (32caae6)       Routed     +26.9      +9.9       9 edges    39,375       7,632.3
First layout (32caae6)       Timing ECO +19.9      +10.2      9 edges    39,406       7,633.4
Spare fix (1e482d9)          Timing ECO +19.9      +9.7       6 edges    39,498       7,644.4
============================ ========== ========== ========== ========== ============ ========

Setup is at SS and hold at FF in the flow's own timing. The detailed router ended with no
violations in every run. The global route's overflow lay one track over the adjusted capacity at
x = 79.8 to 81.5 um, on horizontal edges over and below engine 0's edge memory 1 beside the AHB gap.
Its nets were the weight memories' write and read buses between the control unit and both weight
memories, not the AHB pins' wires, so neither turning the macros beside the gap nor spreading the
pins over more vertical layers addresses it, and neither was tried.

The spare check failed on the first layout: the slot timer's region was a single 5 um bin holding
one complete group. The spare stage's pass after legalization now adds groups inside any unit's
region that holds fewer than two (1e482d9), and the check then passed.

The first whole sign-off of the two-engine configuration (bd0a64a's tree, the first layout) passed
29 checks and failed only the record check, which needs a ``--record`` run. Its figures: setup
+23.4 ps at SS, hold +5.8 ps at FF, 7,633.4 um2, wire 293,779 um, logic power 14.30 mW, IR drop
0.78% on VDD and 0.70% on VSS. The logic power goal is that figure plus 3% (14.72 mW).

Mutant checks
-------------

Sign-off's design check fails a main bench that reaches inside the design, so the white-box checks
run as an extra bench (``whitebox_tb``), which instantiates the locked main bench and adds
``tests/whitebox``. With them bound into the main bench, the design check failed in every
configuration (``bench/inside``). As an extra bench they count for coverage and mutants, and not at
a release, where the main bench stands alone.

Mutant 15 (the clock of output buffer word 27's gate inverted) was applied by hand in a copy of the
RTL. All 12 main-bench runs at 1.6 GHz then failed on the clock check, for example ``output buffer
word 27 is written with core_clk at 0, not on its rising edge``. In the sign-off mutant run with the
checks in the main bench, mutant 15 was caught (30 of 30 and 19 of 20 at 1.6 GHz and with two
engines), but those runs failed sign-off's design check for the binding, as described above. With
the checks in the extra bench, mutant 15 was caught again in the two-engine ``--record`` run and in
the 1.6 GHz mutant run below.

Mutant 99 (the merge schedule's restart held on at the slot start) survives. It is equivalent under
every legal ``SLOT_LENGTH``. It changes ``schedule_valid`` only in a cycle in which a slot starts
while an edge is scheduled, and edges are scheduled only in cycles 2 to 384 of a slot, while no
slot is shorter than 389 cycles with four engines or 575 with two. The merge schedule check states
this at every slot start. The smallest internal slot that would expose it is 384 cycles
(``SLOT_LENGTH`` 768 or 769, 10 below ``SLOT_LENGTH_MIN``), in which the check fired in a copy of
the RTL with ``SLOT_LENGTH_MIN`` lowered. The design itself fails at such slots, so the check fires
there without the mutant too.

Two engines against four
------------------------

The two-engine figures are those of the ``--record`` sign-off run on the tree of 715d5bd (the layout
after the spare fix); the first layout's are in brackets. The four-engine figures are release 3.0's
1.41 GHz release run.

========================= ========================= ================= ===============================
Figure                    Two engines, 709 ps       Four engines,     Cause
                                                    709 ps (3.0)
========================= ========================= ================= ===============================
Setup, SS                 +24.9 ps (+23.4)          +107.2 ps         The four-engine layout is
                                                                      closed at 625 ps for its
                                                                      1.6 GHz grade; the derivative
                                                                      only at 709 ps
Hold, FF                  +9.4 ps (+5.8)            +9.8 ps           Small difference, not read
                                                                      further
Logic power               14.22 mW (14.30)          23.87 mW          Half the engines: in the first
                                                                      layout's power report by unit
                                                                      7.46 against 14.04 mW, the
                                                                      tree 3.86 against 6.37 mW
Standard cells            39,498 (39,406)           56,295            Two engines fewer (about
                                                                      8,000 placed cells each)
Cell area                 7,644.4 um2 (7,633.4)     10,568.0 um2      As the cells
Wire length               291,455 um (293,779)      482,581 um        Two engines fewer and a die
                                                                      of 0.60 times the area
IR drop, worst rail       0.73% (0.78%)             0.71%             Small difference, not read
                                                                      further
========================= ========================= ================= ===============================

Two-engine sign-off of the working tree
---------------------------------------

``signoff run signoff/cluster_refiner_two_engine.toml --record`` on the tree of 715d5bd (the layout
after the spare fix) gave **SIGNOFF PASS**: 30 checks passed, with frozen, antenna and levels not
applicable and the record written to ``runs/signoff.csv``. All 18 planted faults were caught.
Figures: setup +24.9 ps at SS, hold +9.4 ps at FF, 34,218 synthesized cells, 7,644.4 um2 of
standard cells, wire 291,460 um, logic power 14.22 mW (goal 14.72 mW), IR drop 0.73% on VDD and
0.70% on VSS. Its mutant run, with the white-box extra bench, caught 30 of 30 and 19 of 20: the
clock gate mutant is caught, and the only survivor is mutant 99. The 1.6 GHz configuration's
``--only lock,design,coverage,mutants`` run on the same tree also caught 30 of 30 and 19 of 20,
with mutant 15 caught and mutant 99 the survivor. At a release, where the main bench alone binds,
mutant 15 is not caught.

Not run
-------

The release run (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout) was not run, and
release 3.1 is not tagged. The whole sign-off of both four-engine configurations on this tree and CI on a clean clone with
the two-engine flow beside the four-engine flow were not run. The two-engine layout after the spare fix passed every own check (``make BUILD=two_engine
own-checks``: route gate, equivalence in 10 s, floorplan, SLVT 2.5%, fanout 21 sinks, spares,
stage spread 38.2 ps, 574 scan-only hold buffers, scan shift of 16 chains, four-state) but has no
whole sign-off run of its own yet.
