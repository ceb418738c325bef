Release 2.1
===========

Release 2.1 is a new implementation of release 2.0's RTL, bench and model, unchanged, in the same
outline and pins, with spare cells for later metal-only changes. The layout is closed at 625 ps
and judged at both grades as before. This record gives the layout of commit b8ee3c3's flow, the
runs that shaped it, and what is still open. Release 2.1 is not yet signed off: on the working
tree, the whole 1.6 GHz sign-off gave SIGNOFF PASS and the whole 1.41 GHz one failed one planted
fault's expected line, fixed since and not run again; the release run on a clean checkout was not
run.

Spares as built
---------------

The place stage's report (``build/flow/reports/spares.txt``) and ``make check-spares`` on the
routed layout give:

==================================== ==================================================
Figure                               Value
==================================== ==================================================
Groups                               90: 28 in the units' regions, 21 on the grid, 41 for
                                     reach; 81 in three rows, 9 in six rows
Spare cells and area                 1,530 cells, 199.5 um2 (17 cells, 2.216 um2 a group)
Spare flops                          164 on ``core_clk``, 16 on ``fab_clk``
Worst reach, every logic cell        23.4 um, limit 25 um (a port buffer, ``input3139``)
Worst reach, listed units' regions   slot timer 6.0, merge 8.5, sequencer 9.8, AHB slave 8.2,
                                     control core 7.4, builder control 9.2 um, limit 10 um
Chains after the clock tree          14 core chains of 1,022 flops, one of 1,017, and 468 on
                                     ``fab_clk``
Cells, with and without spares       55,978 and 54,448 routed standard cells
Cell area, with and without spares   10,505.3 and 10,305.8 um2 (goal 11,000 um2)
==================================== ==================================================

The plan estimated 35 to 45 groups. The 10 um reach in the listed units' regions took about 33 of
the 41 groups placed for reach, because those regions are larger than one 10 um diamond. The
change was reviewed (DR-S7 to DR-S14 in the design review).

Setup room of the listed units
------------------------------

Worst setup slack of the paths that end at each unit's registers, at 625 ps at SS, from the flow's
extraction after the ECO stage (``build/eco/reports/eco.units.txt``). Release 2.0's figures come
from the same report script run on release 2.0's routed layout.

==================== ============== ==============
Unit                 Release 2.0    Release 2.1
==================== ============== ==============
Slot timer           21.9 ps        73.0 ps
Merge unit           20.5 ps        75.1 ps
Pair sequencer       23.4 ps        65.1 ps
Control core         21.9 ps        77.3 ps
AHB slave            109.7 ps       216.2 ps
Builder control      24.8 ps        77.9 ps
==================== ============== ==============

Every listed unit keeps more than 50 ps, so a change of one or two spare gates fits there. The
label table (19.8 ps) and the engines (18.9 to 20.0 ps) take no spare gate at 625 ps.

Runs that decided something
---------------------------

The first trial of the spare stage, at global placement only, gave 206 groups: the 10 um reach
was held for every cell of a listed unit, and the merge unit and the sequencer have cells far out
in the channels between macros. Regions were then made exact (the 5 um bins where a unit has the
most cells, at least four), which gave 89 to 92 groups.

The first placed design failed the new spare check on four AHB input port buffers at 10.2 to
10.7 um, which the unit walk had given to the AHB slave. The walk now stops at the cells that a
port drives. On the routed layout, the ECO stage's port buffer put a buffer in front of one of them
(``input3069``, 11.6 um), so the check stops at cells behind port buffers as well. The flow's walk
does not yet (see below).

The SRAM clock pins came one buffer delay after the registers, as in release 2.0 (9.4 ps at SS and
10.2 ps at FF in the first routed layout). Four fixes were tried. Taking the SRAM's own buffer out
gave 123 ps of slew at a node memory's clock pin and was dropped. Feeding the buffer from another
nearby leaf net found no leaf early enough. Hanging the buffer one level up the tree at the clock
tree stage, where that puts the pins further inside the register range, brought most SRAMs inside
on estimated wires, and the ECO stage then sizes each SRAM's buffer on extracted parasitics with
the pins' slew held to 60 ps. A first version of that sizing replaced BUFx24 buffers with BUFx6f
and left 83.7 ps of slew, hence the slew bound. In the layout of this record the latest SRAM clock
pin comes 3.8 ps before the latest register at SS and 0.2 ps before it at FF, and the earliest
SRAM pin 3.6 ps before the earliest register at SS (the flow's clock report):

========== ====== ================== ==================
Clock      Corner Registers (ps)     SRAM pins (ps)
========== ====== ================== ==================
core_clk   SS     275.3 to 294.6     271.7 to 290.8
core_clk   FF     162.4 to 180.3     168.3 to 180.1
========== ====== ================== ==================

The views' read-back check failed once on a later layout, because the worst path of the views was a
port path, which the hand-off constraints may read up to 25 ps lower than the routed design, and
the check held the overall worst slack to 1 ps. It now compares the paths between registers, and
the port paths as before.

Later trials, not in this release: a reach pass on free sites after legalization (108 groups, no
cell out of reach after placement), an aim of 8 um in every bin where a listed unit has a quarter
of the cells, 100 global-route rounds (which cleared one overflowed gcell edge on M6 over engine
0's edge memories), a 67 ps tree slew target, and SRAM buffer sizing that puts the pins at least
5 ps before the latest register. Each changed the layout as a whole, and the last of them left
+0.6 ps of flow setup slack at 625 ps, one gcell edge over capacity and a listed unit's cell at
14.7 um, so the layout of commit b8ee3c3 stays.

Sign-off of this layout
-----------------------

``make signoff`` on the working tree at this layout ran the whole 1.41 GHz configuration (34 min)
and was stopped in the 1.6 GHz one, because the flow scripts were being changed::

  SIGNOFF FAIL cluster_refiner (not signed off): 29 passed; failed: faults; not applicable:
  frozen, antenna, levels, record

Later, on the same layout with the fault's expected line fixed and the committed views, the whole
1.6 GHz configuration ran alone with ``--record`` (38 min, beside a CI run)::

  SIGNOFF PASS cluster_refiner_1600: 30 passed; not applicable: frozen, antenna, levels, record

Its faults check passed all 14 planted faults, the two spare faults included.

Structure, constrained, equivalence, electrical, placement, routing, DRC, LVS, slack, crossings,
power and IR passed with the spares in place and nothing listed to hide them. The one failed item
was the planted scan-shift fault: of its two damages, the swap of two flops in chain 3 went unseen
because the two flops' expected bits were equal, and the bench prints its first 40 errors, all of
them from the cut in chain 9. The swap showed that the scan bench saw a reordering only where the
moved flops' bits differed. The bench now shifts 17 passes: random bits, whose scan outputs are
judged as before, then one pass for each of 15 bits of every flop's index among all chained flops,
then all zeros, and it reads every flop at the end of each pass. Two flops that exchange places
then differ from the trace in at least one pass. On the same damaged netlist it reported the
chain 3 swap in passes 2, 3, 5 and 6 (``chain 3: 2 flops wrong in some pass``) besides the cut,
and the fault's expected line now names the swap. On the layout's netlist it passed all 17 passes
(9 s).

==================== ============ ============ ============ ============ ==================
Figure               2.0, 709 ps  2.1, 709 ps  2.0, 625 ps  2.1, 625 ps  Source
==================== ============ ============ ============ ============ ==================
Setup, func, SS      +107.2 ps    +104.9 ps    +23.2 ps     +20.9 ps     Sign-off slack
Hold, FF             +12.8 ps     +9.8 ps      +12.8 ps     +9.8 ps      Sign-off slack
Logic power, TT      23.77 mW     24.08 mW     26.77 mW     27.13 mW     Sign-off power
Total power          180.68 mW    181.00 mW    204.45 mW    204.80 mW    Sign-off power
IR drop              0.88%        0.93%        1.00%        1.05%        Sign-off ir
Wire length          477,552 um   480,453 um   the same     the same     Sign-off routing
Cells                54,688       55,978       the same     the same     Spares included
Cell area            10,328.7 um2 10,505.3 um2 the same     the same     Spares included
==================== ============ ============ ============ ============ ==================

The power goals are 24.5 mW and 27.9 mW. Setup at 625 ps lost 2.3 ps and hold 3.0 ps against
release 2.0, both under the 5 ps that would call for reading the cause from the paths.

The spare flops draw 0.30 mW of the 1.41 GHz logic power (the sign-off's instance power). The
global route has no gcell edge over capacity (release 2.0: two), and the detailed route has no
violation. The abstract's 189 PIN sections equal release 2.0's, compared section by section, and
the whole LEF is unchanged.

What was not run
----------------

* The release run on a clean checkout, and the 1.41 GHz sign-off again after the fault's expected
  line was fixed. No tag release-2.1 was made.
* ``.ci/run`` on a clean clone of commit 7ba1bbd with an empty home folder passed in 15 minutes and
  42 seconds; its route gate read the same slack as the working tree (+11.3 and +10.1 ps), so the
  clean build gave the same layout.
* The project's own checks ran on the working tree at this layout (``make own-checks``): the route
  gate passed (+11.3 ps setup, +10.1 ps hold at 625 ps), equivalence passed (16 s), check-placed
  passed with 3.0% SLVT cells and a stage spread of 47.5 ps (release 2.0: 27.2 ps; limits 106.35
  and 93.75 ps), and so did check-spares and the fanout check. The hold report counted 551
  scan-only hold buffers (release 2.0: 531, limit 1,500), the scan shift simulation passed through
  all 16 chains and the four-state simulation passed. Every own check passed.
* The flow's unit walk stops at the cells that a port drives directly, and the spare check also
  at those behind port buffers. The two are to be made equal in the flow.
