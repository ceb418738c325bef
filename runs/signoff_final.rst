Final sign-off
==============

``make signoff`` ran on a clean checkout of commit 6288c41, with an empty home folder, in 27 minutes
and 50 seconds: the flow from synthesis to the merged GDS, the whole sign-off at SS, TT and FF in
both modes with ``--record``, and then the project's own checks. Its figures are in
``runs/signoff.csv``. The block passed.

Between the first whole sign-off and this run, the power grid was rebuilt from the drop map (record
*Power grid*), the crossings, the unread ``htrans[0]`` and the registers that synthesis re-encodes
were listed in the configuration (record *First whole sign-off*), the planted faults were made to
damage the copy's own files, and make stopped echoing the balance check's recipe, whose text held
the verdict line that the stage-spread fault looks for. A run at commit 7bd9af6 had failed only on
that last point (``faults: the command prints 'check-balance: FAIL' without the fault too``).

Sign-off verdicts, as printed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 54 s
  PASS  placement    4 of 4 items passed, 56 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  grid         7 of 7 items passed, 103 s
  PASS  design       14 of 14 items passed, 103 s
  PASS  crossings    8 of 8 items passed, 146 s
  PASS  coverage     3 of 3 items passed, 190 s
  PASS  bench        13 of 13 items passed, 262 s
  PASS  parasitics   3 of 3 items passed, 345 s
  PASS  electrical   13 of 13 items passed, 345 s
  PASS  slack        36 of 36 items passed, 348 s
  PASS  corners      11 of 11 items passed, 348 s
  PASS  lvs          7 of 7 items passed, 366 s
  PASS  macros       15 of 15 items passed, 644 s
  PASS  rtl          7 of 7 items passed, 701 s
  PASS  equiv        6 of 6 items passed, 787 s
  PASS  routing      6 of 6 items passed, 1065 s
  PASS  gatesim      18 of 18 items passed, 1091 s
  PASS  exceptions   3 of 3 items passed, 1098 s
  PASS  constrained  19 of 19 items passed, 1098 s
  PASS  clocks       16 of 16 items passed, 1099 s
  PASS  sdc          21 of 21 items passed, 1099 s
  PASS  drc          3 of 3 items passed, 1268 s
  PASS  power        4 of 4 items passed, 1318 s
  PASS  mutants      2 of 2 items passed, 1350 s
  PASS  ir           2 of 2 items passed, 1482 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       11 of 11 items passed, 84 s
  SIGNOFF PASS cluster_refiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The not-applicable checks have nothing to judge here: no ECO start is frozen, the kit has no
antenna rules, no committed view is rebuilt, there is no hardened block, and this run wrote the
record rather than comparing with it. Notes that the run printed and that bear on the figures:
paths through the SRAMs, their power and the IR drop rest on typical-only views and are estimates;
the RTL check rests 20 of 48,867 compare points on 20,000 random cycles; the final netlist was
compared with the RTL at ``scan_en`` 0 only; the SRAMs are black boxes in DRC and LVS.

The own checks that followed, as printed::

  route-gate: PASS
  equiv: PASS in 28 s
  check-floorplan: PASS
  check-slvt: PASS
  check-fanout: PASS
  check-balance: PASS
  check-placed: PASS
  check-fanout: PASS
  scan_tb: PASS: 16 chains shift with their traced lengths and polarities
  xprop-sim: PASS
  own-checks: PASS or listed

Figures
-------

=============================== ============== ==========================================
Figure                          Value          Note
=============================== ============== ==========================================
Setup slack, SS, func           +28.5 ps       Period 709 ps, 5% OCV, 21 ps uncertainty
Setup slack, SS, shift          +244.1 ps      Period 10 ns
Hold slack, FF                  +7.4 ps        Both modes
Clock skew                      34.8 ps        core_clk at SS, mean latency 236 ps
Clock slew at TT                49.8 ps        Limit 60 ps
Port register skew              19.6 ps
Power, of which SRAMs           180.4 mW,      Estimate from the SRAMs' Liberty power plus
                                156.9 mW       the specified 4 mW or 2 mW per macro
Static IR drop                  0.88 %         6.2 mV, limit 2 %
Utilization                     65.9 %         Sign-off's count, with taps
Placed cells                    71,525         Synthesized 60,030
Router violations, DRC markers  0, 0
Mutants caught                  93.3 %, 95 %   All modules, control logic
Lines and branches covered      99.5 %, 99.3 %
=============================== ============== ==========================================

Nothing was left unrun. The run did not judge the hand-off views, which ``make views`` writes and
checks by reading each one back.
