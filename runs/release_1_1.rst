Release 1.1
===========

Release 1.1 takes out the two largest costs of release 1.0 that serve no function, with the
function, the outline, the limits and the hold repair margins unchanged: the hold buffers on scan shift paths
(design review DR-20) and the attribute store's hold multiplexers (DR-21). Its own targets are
sign-off goals (DR-22).

``make signoff`` ran on commit 20d8e5c, with only documents changed in the working tree, in 37
minutes: the flow from synthesis to the merged GDS, the hand-off views, the whole sign-off at SS,
TT and FF in both modes with ``--record``, and then the project's own checks. It gave SIGNOFF PASS,
with every goal met, and every own check passed. The figures below come from that run.

Release run
-----------

``make signoff`` then ran on a clean checkout of commit ffc6225, the release commit, with an empty
home folder, in 37 minutes and 11 seconds. It printed::

  SIGNOFF PASS cluster_refiner: 30 passed; not applicable: frozen, antenna, levels, record
  hold-report: PASS: 627 scan-only hold buffers, limit 1500
  scan_tb: PASS: 16 chains shift with their traced lengths and polarities
  own-checks: PASS or listed

Every figure of its report equals that of the working-tree run, and it wrote the same
``runs/signoff.csv``. ``signoff run signoff/cluster_refiner.toml --release`` on the same build,
with an empty home folder, took 31 minutes and printed::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cluster_refiner: 31 passed; not applicable: frozen, antenna, levels

``.ci/run`` on another clean clone of the release commit, with an empty home folder, passed in 13
minutes and 26 seconds. It ran beside the ``--release`` run, which slowed both.

Changes
-------

Scan chains by clock net. Once the clock tree is built, the clock tree stage stitches every chain
again so that it takes all the flops of one clock net before it moves to the next, with the nets in
placement order (clocking document, section *Hold*). The chains' count, balance and ends keep their
rules. The run record *Hold buffers* gives the counts. ``make hold-report`` now fails above 1,500
scan-only buffers, and the own checks run it.

Attribute store clock gates. Each entry of the four attribute buffers and the two eta buffers has a
clock gate of its own, enabled by the decoded index, behind its buffer's gate, so the 4,800 storage
flops need no hold multiplexer. The read selects sit behind a gate that opens in reset and when the
slot index moves on, and two assertions check that they hold what ungated copies would.

Goals. The sign-off configuration holds the standard-cell area at most 10,500 um2 and the power
less the SRAMs (``power_mw - macro_power_mw``) at most 23.0 mW, below release 1.0's 23.05 mW.

Failures on the way
-------------------

The first order of the chains followed the repair buffers back from each scan output past a net
that also had functional loads, and moved such a buffer onto another flop. The scan shift
simulation passed, but the equivalence proof of the routed netlist did not::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
  diagnosis: points that differ, with registers paired by name or behaviour (7276)

The walk now stops at the first net with other loads, so only the port's own path moves. The
proof of the next layout passed in 35 s.

That layout met setup by only +13.1 ps in the flow's own timing after extraction. The worst paths
were the layer-1 sums of all four engines, carry chains that setup repair on the global routes had
left once they had its 5 ps margin. With a 15 ps margin they ended at +25.7 ps, for 2.8 um2 more
cell area.

The first whole sign-off of a layout with single-level entry gates then failed two items::

  FAIL  goals        6 of 7 items passed, 0 s
          fail logic_power_mw: 24.481 (at most 23)
  ERROR faults       11 of 12 items passed, 165 s
          error scan_hold: the command prints 'hold-report: FAIL: ' without the fault too

The 288 entry gates each took a clock edge every cycle, so the clock tree's power rose from 6.18 to
8.01 mW, while the storage flops had been quiet behind their buffer gates in release 1.0 already.
The power of each instance in the sign-off power run showed that the store's flop power came from
its 224 read select copies, clocked every cycle. Keeping the buffer gates in front of the entry
gates gave 23.07 mW, and gating the selects 22.31 mW. A power recovery pass on the global routes
(``repair_timing -recover_power``) was tried as well and changed no cell, so it was not kept. The
fault's error came from make echoing the hold report's command line, which holds the words of its
fallback message; the line is no longer echoed.

The guard testbench of the interface document's guarded registers came in with this release, a
second bench that counts for coverage and mutants. It catches a mutant of the draw that the main
bench misses, the ``start_pending`` register losing its reset.

Verdicts
--------

Sign-off verdicts, as printed::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 58 s
  PASS  placement    4 of 4 items passed, 64 s
  PASS  structure    7 of 7 items passed, 80 s
  PASS  design       14 of 14 items passed, 100 s
  PASS  crossings    8 of 8 items passed, 300 s
  PASS  grid         7 of 7 items passed, 302 s
  PASS  lvs          7 of 7 items passed, 456 s
  PASS  parasitics   3 of 3 items passed, 631 s
  PASS  electrical   13 of 13 items passed, 631 s
  PASS  slack        36 of 36 items passed, 638 s
  PASS  corners      11 of 11 items passed, 638 s
  PASS  coverage     3 of 3 items passed, 737 s
  PASS  equiv        6 of 6 items passed, 756 s
  PASS  bench        13 of 13 items passed, 931 s
  PASS  power        4 of 4 items passed, 1361 s
  PASS  routing      6 of 6 items passed, 1390 s
  PASS  rtl          7 of 7 items passed, 1501 s
  PASS  exceptions   3 of 3 items passed, 1650 s
  PASS  constrained  19 of 19 items passed, 1651 s
  PASS  clocks       16 of 16 items passed, 1651 s
  PASS  sdc          21 of 21 items passed, 1652 s
  PASS  macros       15 of 15 items passed, 1719 s
  PASS  gatesim      18 of 18 items passed, 1785 s
  PASS  ir           2 of 2 items passed, 1839 s
  PASS  drc          3 of 3 items passed, 1954 s
  PASS  mutants      2 of 2 items passed, 2030 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
          cell_area_um2: 10007 (at most 10500)
          logic_power_mw: 22.308 (at most 23)
  PASS  faults       12 of 12 items passed, 64 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cluster_refiner: 30 passed; not applicable: frozen, antenna, levels, record

The own checks that followed printed, among their lines::

  route-gate: PASS        (setup WNS 28.2 ps, hold WNS 9.3 ps in the flow's timing)
  equiv: PASS in 29 s
  check-placed: PASS      (core chains 949 to 968 flops as placed, SLVT 4.6%, stage spread 40.1 ps)
  check-fanout: PASS      (routed, most sinks 24 against 24)
  check-floorplan: PASS   (routed chains: core chains 946 to 959 flops, spread 1.4%)
  hold-report: PASS: 627 scan-only hold buffers, limit 1500
  scan_tb: PASS: 16 chains shift with their traced lengths and polarities
  xprop-sim: PASS
  own-checks: PASS or listed

The mutant draw follows the RTL, so it differs from release 1.0's. Three mutants survive, the same
three as in release 1.0, which the README argues, and the main bench alone gives the same figures
(93.3% of all and 95% of the control mutants), which is what binds at a release.

Figures
-------

=================================== ==================== ====================
Figure                              Release 1.0          Release 1.1
=================================== ==================== ====================
Setup slack, SS                     +22.2 ps             +30.9 ps
Hold slack, FF                      +4.0 ps              +8.3 ps
Synthesized cells, with SRAMs       58,128               48,605
Attribute store, synthesized cells  18,301               8,923
Registers in synthesis              14,785               14,785
Clock gates                         65                   354
Routed standard cells               69,641               54,200
Standard-cell area                  11,072.7 um2         10,007.5 um2
Hold buffers, scan shift only       6,716                627
Hold buffers, functional            811                  824
Hold buffers, all                   7,527                1,451
Scan links between clock nets       7,677                533
Wire length                         493,105 um           465,133 um
Power, TT, workload                 180.0 mW             179.2 mW
IR drop, VDD and VSS                0.74%, 0.88%         0.76%, 0.88%
Router and DRC violations           0, 0                 0, 0
Coverage, lines and branches        99.5%, 99.3%         99.5%, 99.3%
Mutants caught, all and control     93.3%, 95%           93.3%, 95%
Issue cycles per event              282                  282
Event latency                       1,692 cycles         1,692 cycles
Die                                 233.28 x 155.52 um   233.28 x 155.52 um
Whole ``make signoff``              26 min 18 s          37 min
=================================== ==================== ====================

The release 1.0 figures come from the record *Release 1.0*, except the synthesized cells with the
SRAMs, the attribute store's cells and the clock gates, which come from its synthesis rebuilt here,
and the scan links, which come from ``make hold-report`` on its layout rebuilt here. The release 1.1
run shared the machine with other jobs for part of its time. The core_clk tree is deeper with the
two-level gates (latency 268 ps mean at SS after routing, against 241 ps), and the register
latencies spread over 26.1 ps at SS, against 27.1 ps in release 1.0 (clocking document, section
*Results*).

Power by group
--------------

The sign-off power run reads the routed netlist with its parasitics at the typical corner, on the
bench's workload at 709 ps. The SRAM figures are their Liberty power plus the 4 mW or 2 mW for
each macro that the specification assumes, so they are estimates.

=================================== ============ ============
Group (mW)                          Release 1.0  Release 1.1
=================================== ============ ============
SRAMs                               156.91       156.91
Clock tree                          6.18         5.91
Registers                           14.89        14.38
Combinational logic                 1.98         2.01
Total                               179.96       179.22
Logic without the SRAMs             23.05        22.31
Leakage, within the groups above    2.67         2.67
=================================== ============ ============

The registers' power is mostly the clock edge at every flop in every cycle. Per instance, the 224
attribute read select copies took 0.39 mW in the layout with ungated selects, and the 4,800 storage
flops about 0.1 mW, since they were already quiet behind their buffer gates in release 1.0. The
7,527 hold buffers of release 1.0 took 0.05 mW in all, so removing most of them saved area rather
than power.

Not run
-------

The flat timing of the block inside the ASIC was not run, because there is no top level here. The
GDS is not read back by ``make views``. The damaged-view tests of the views checks were not run
again for this release. The release 1.0 column comes from the record *Release 1.0*, except its power
by group, which comes from a sign-off power run on the release 1.0 layout rebuilt here from commit
fc3b992, whose total matched the recorded 180.0 mW.
