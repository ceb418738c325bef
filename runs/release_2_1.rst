Release 2.1
===========

Release 2.1 is a new implementation of release 2.0's RTL, bench and model, unchanged, in the same
outline and pins, with spare cells for later metal-only changes. The layout is closed at 625 ps
and judged at both grades as before. This record gives the layout of commit b8ee3c3's flow, the
runs that shaped it, the release run and what is still open. Release 2.1 is signed off: the release
run on a clean checkout of commit 1c7e768, the release commit (tag release-2.1), gave SIGNOFF PASS
on both configurations, and every project check passed.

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

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 1c7e768, the release
commit, in a folder beside the locked files, with an empty home folder (92 min 52 s). It built the
layout from synthesis through the timing ECO and its GDS, and the views (6 minutes), then ran the
whole sign-off of each configuration with ``--release`` at SS, TT and FF in both modes, one after
the other, and then the project's own checks. It printed::

  SIGNOFF PASS cluster_refiner: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS cluster_refiner_1600: 31 passed; not applicable: frozen, antenna, levels
  route-gate: PASS              (setup +11.3 ps, hold +10.1 ps at 625 ps)
  equiv: PASS in 31 s
  check-placed: PASS            (floorplan, SLVT 1,684 of 55,978 cells, 3.0%; fanout; spares;
                                 stage spread 47.5 ps, limits 106.35 and 93.75 ps)
  hold-report: PASS: 551 scan-only hold buffers, limit 1500
  scan_tb: PASS: 16 chains shift with their traced lengths and polarities, every flop in its
           traced place in 17 passes
  xprop-sim: PASS
  own-checks: PASS or listed
  exit 0

In both configurations the lock check passed (the bench, stimulus, model and limits files equal the
locked ones), the faults check passed all 14 planted faults (the two spare faults and the scan
shift fault's chain 3 swap included), and the record check passed 18 of 18 figures against
``runs/signoff.csv``. The build's routed DEF and both timing models were byte-identical to those of
the working tree, whose figures the record holds. The figures below are those of the release run.

An earlier start of the same command, in a clean checkout outside the project's usual folder,
passed the 1.41 GHz configuration with the lock check not applicable (30 passed), because the
locked files were not beside it; it was stopped and run again as above.

Before the release, on the working tree at this layout, a whole 1.41 GHz run failed one item, the
planted scan shift fault: of its two damages, the swap of two flops in chain 3 went unseen because
the two flops' expected bits were equal, and the bench printed its first 40 errors, all of them
from the cut in chain 9. The swap showed that the scan bench saw a reordering only where the moved
flops' bits differed. The bench now shifts 17 passes: random bits, whose scan outputs are judged
as before, then one pass for each of 15 bits of every flop's index among all chained flops, then
all zeros, and it reads every flop at the end of each pass. Two flops that exchange places then
differ from the trace in at least one pass. On the same damaged netlist it reported the chain 3
swap in passes 2, 3, 5 and 6 (``chain 3: 2 flops wrong in some pass``) besides the cut, and the
fault's expected line names the swap. A whole 1.6 GHz run on the working tree with ``--record``
(30 passed; the record check not applicable, as in any recording run) wrote the 1.6 GHz figures of the record.

Structure, constrained, equivalence, electrical, placement, routing, DRC, LVS, slack, crossings,
power and IR passed with the spares in place and nothing listed to hide them.

Release 2.0 against release 2.1
-------------------------------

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
Cells, no spares     54,688       54,448       the same     the same     Spares left out
Cell area            10,328.7 um2 10,505.3 um2 the same     the same     Spares included
Cell area, no spares 10,328.7 um2 10,305.8 um2 the same     the same     Spares left out
SLVT share           5.2%         3.0%         the same     the same     check-slvt
Scan-only hold bufs  531          551          the same     the same     hold-report
Stage spread         27.2 ps      47.5 ps      27.2 ps      47.5 ps      check-balance
==================== ============ ============ ============ ============ ==================

The power goals are 24.5 mW and 27.9 mW, the area goal 11,000 um2, the SLVT limit 35%, the hold
buffer goal 1,500 and the spread limits 106.35 and 93.75 ps. The setup room of the listed units is
in the section above. Setup at 625 ps lost 2.3 ps and hold 3.0 ps against
release 2.0, both under the 5 ps that would call for reading the cause from the paths.

The spare flops draw 0.30 mW of the 1.41 GHz logic power (the sign-off's instance power). The
global route has no gcell edge over capacity (release 2.0: two), and the detailed route has no
violation. The abstract's 189 PIN sections equal release 2.0's, compared section by section, and
the whole LEF is unchanged.

What was not run, and what stays open
-------------------------------------

* The 400-cycle logic power at 1.6 GHz with the spare flops was estimated (about 28.2 mW, above
  the 27.9 mW that the goal sets for the main bench's workload), not simulated.
* The earliest SRAM clock pin comes 3.6 ps before the earliest register at SS; the latest lies
  inside the register range at SS and FF, as the goal asks.
* ``.ci/run`` on a clean clone of commit a8f15da, the records after the release commit, with an
  empty home folder passed in 21 minutes and 7 seconds, alone on the machine. On commit 7ba1bbd it
  had passed in 15 minutes and 42 seconds; the difference was not traced.
* The flow's unit walk stops at the cells that a port drives directly, and the spare check also
  at those behind port buffers. The two are to be made equal in the flow.
