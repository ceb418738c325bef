Release 1.0
===========

``make signoff`` ran on a clean checkout of commit bc9e796, the release commit, with an empty home
folder, in 26 minutes and 18 seconds: the flow from synthesis to the merged GDS, the hand-off
views, the whole sign-off at SS, TT and FF in both modes with ``--record``, and then the project's
own checks. It gave SIGNOFF PASS with the locked goals, the die area at the frozen outline among
them, and every own check passed. ``signoff run signoff/cluster_refiner.toml --release`` then ran
on the same build. Its figures are in ``runs/signoff.csv``.

Changes after the freeze
------------------------

The RTL was changed after the freeze for the review findings DR-17 and DR-18 (*Cluster refiner
design review*). The two row-sum modules of an engine became one. Synthesis of that change alone
gave a netlist byte for byte equal to that of commit 6288c41. The engine edge-drop counter is now
built only where an engine can get more pairs than its 512 edge entries, and about 440 other
register bits that never change at four engines became constants. The bench's overflow run now
fills every engine with its 282 pairs and reads ``ENGINE_EDGE_DROPS`` as 0.

The first layout with all of these changes, at commit 409ff46, failed the equivalence proof
before it started::

  equiv netlist: clones unlike their originals:
    u_loader/u_timer.slot_index[0]$_SDFFE_PP0P__clone1: D, SE not driven as in
    u_loader/u_timer.slot_index[0]$_SDFFE_PP0P_

Setup repair after the clock tree had rebuilt the cone in front of the clone's D pin with the
clone's own output as feedback, so the clone was no longer a plain copy of its original, and an
inserted inverter pair stood on the original's scan enable. Setup repair now keeps each cone's
logic as it is, and the netlist step of the proof follows inverters as well as buffers, counting
the inversions. The proof of the next layout passed in 19 s with 41 clones merged. The hold
buffers were counted as DR-19 asks (record *Hold buffers*), and the flow was not changed for them.

Verdicts
--------

Sign-off verdicts of the release run, as printed::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 57 s
  PASS  placement    4 of 4 items passed, 59 s
  PASS  structure    7 of 7 items passed, 66 s
  PASS  design       14 of 14 items passed, 97 s
  PASS  electrical   13 of 13 items passed, 256 s
  PASS  parasitics   3 of 3 items passed, 263 s
  PASS  slack        36 of 36 items passed, 268 s
  PASS  corners      11 of 11 items passed, 268 s
  PASS  lvs          7 of 7 items passed, 278 s
  PASS  grid         7 of 7 items passed, 313 s
  PASS  crossings    8 of 8 items passed, 377 s
  PASS  bench        13 of 13 items passed, 605 s
  PASS  power        4 of 4 items passed, 673 s
  PASS  exceptions   3 of 3 items passed, 857 s
  PASS  constrained  19 of 19 items passed, 858 s
  PASS  clocks       16 of 16 items passed, 858 s
  PASS  sdc          21 of 21 items passed, 858 s
  PASS  ir           2 of 2 items passed, 874 s
  PASS  coverage     3 of 3 items passed, 875 s
  PASS  equiv        6 of 6 items passed, 917 s
  PASS  rtl          7 of 7 items passed, 923 s
  PASS  macros       15 of 15 items passed, 928 s
  PASS  routing      6 of 6 items passed, 1036 s
  PASS  gatesim      18 of 18 items passed, 1044 s
  PASS  drc          3 of 3 items passed, 1201 s
  PASS  mutants      2 of 2 items passed, 1270 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       11 of 11 items passed, 64 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cluster_refiner: 30 passed; not applicable: frozen, antenna, levels, record
  PASS unmatched constraints: 0
  PASS constraint gaps: 0
  PASS placement: 0
  PASS supplies: 0
  PASS unrouted nets: 0
  PASS router violations: 0
  PASS setup: 0 failing endpoints, WNS 18.2 ps
  PASS hold: 0 failing endpoints, WNS 3.6 ps

The own checks that followed printed, among their lines::

  route-gate: PASS        (setup WNS 18.2 ps, hold WNS 3.6 ps in the flow's timing)
  equiv: PASS
  check-placed: PASS      (core chains 955 to 968 flops, SLVT 4.2%, stage spread 43.7 ps)
  scan_tb: PASS: 16 chains shift with their traced lengths and polarities
  xprop-sim: PASS
  own-checks: PASS or listed

The rebuilt check found the four committed views equal to those just built, the Liberty files
with 0 entries apart.

The ``--release`` run on the same build, with an empty home folder, took 17 minutes and 4 seconds
and printed::

  SIGNOFF PASS cluster_refiner: 31 passed; not applicable: frozen, antenna, levels

It judged the figures against ``runs/signoff.csv`` as well, which the first run had just written.
``.ci/run`` on a clean clone of the release commit, with an empty home folder, passed in 6
minutes and 50 seconds.

Figures
-------

=============================== ==================== ====================
Figure                          6288c41              Release 1.0
=============================== ==================== ====================
Setup slack, SS                 +28.5 ps             +22.2 ps
Hold slack, FF                  +7.4 ps              +4.0 ps
Synthesized cells               60,030               58,108
Registers in synthesis          15,323               14,785
Routed standard cells           71,525               69,641
Standard-cell area              11,374.2 um2         11,072.7 um2
Hold buffers                    7,204                7,527
Wire length                     507,588 um           493,105 um
Power, TT, workload             180.4 mW             180.0 mW
IR drop, VDD and VSS            0.72%, 0.88%         0.74%, 0.88%
Router and DRC violations       0, 0                 0, 0
Coverage, lines and branches    99.5%, 99.3%         99.5%, 99.3%
Mutants caught, all and control 93.3%, 95%           93.3%, 95%
Issue cycles per event          282                  282
Event latency                   1,692 cycles         1,692 cycles
Die                             233.28 x 155.52 um   233.28 x 155.52 um
=============================== ==================== ====================

The 6288c41 figures come from its final sign-off, except the register and hold buffer counts,
which come from its synthesis and layout rebuilt here. Setup lost 6 ps and hold 3 ps with the new
layout. The worst hold path sits at FF in both modes. Power and IR drop are estimates, since the
SRAMs have typical views only.

Three mutants survive, each argued in the README's open items. The mutant draw follows the RTL, so
one survivor differs from the 6288c41 run.

Not run
-------

The flat timing of the block inside the ASIC was not run, because there is no top level here. The
GDS is not read back by ``make views``, and the views were checked only as the integration guide
says.
