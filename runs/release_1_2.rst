Release 1.2
===========

Release 1.2 fixes the one functional fault of release 1.1 (design review DR-23): a fab reset near
the core's copy of the configuration could leave the core with a copy that nobody wrote, and the
core could then take an event on it. The fix is a functional ECO on the routed layout of release
1.1, whose RTL, constraints, flow scripts and synthesis script stay frozen, so that ``make`` still
rebuilds that layout exactly. Everything else is unchanged.

``make signoff`` ran on commit f91e550, with only documents and the CI script's package list
changed in the working tree, in 34 minutes and 35 seconds: with the frozen flow and the ECO already built, it ran the whole sign-off of the ECO
configuration (``signoff/cluster_refiner_eco.toml``) at SS, TT and FF in both modes with
``--record``, and then the project's own checks on the ECO layout. It gave SIGNOFF PASS, with every
goal met, and every own check passed. The figures below come from that run. The ECO layout of
that run and that of a later ``make eco`` after the clock report was added are byte for byte the
same.

Release run
-----------

``make signoff`` then ran on a clean checkout of commit 729daa2, the release commit, with an empty
home folder, in 39 minutes and 24 seconds: the frozen flow from synthesis to the routed layout of
release 1.1, the ECO, its GDS and views, the whole sign-off of the ECO configuration with
``--record``, and the own checks. It printed::

  SIGNOFF PASS cluster_refiner_eco: 31 passed; not applicable: antenna, levels, record
  hold-report: PASS: 627 scan-only hold buffers, limit 1500
  scan_tb: PASS: 16 chains shift with their traced lengths and polarities
  own-checks: PASS or listed

Every figure of its report equals that of the working-tree run but the bench's simulation time,
and it wrote the same ``runs/signoff.csv``, so the checkout stayed clean. ``signoff run
signoff/cluster_refiner_eco.toml --release`` on the same build, with an empty home folder, took 35
minutes and printed::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cluster_refiner_eco: 32 passed; not applicable: antenna, levels

``.ci/run`` on another clean clone of the release commit, with an empty home folder, passed in 16
minutes and 2 seconds, against 13 minutes and 26 seconds for release 1.1. It now also runs the bench
of the frozen RTL, the ECO and the own checks on the ECO layout, and it ran beside the
``--release`` run, which slowed both.

The failing case
----------------

The slot timer copies ``SHIFTS``, ``THRESHOLD`` and ``SLOT_LENGTH`` when it is idle and its
synchronized RUN reads 1 (``config_load``), and arms in the same edge. Worked through the frozen
RTL, the case runs as follows, and differs from the first description in three points:

* The reset synchronizer asserts the slave's reset at the second ``fab_clk`` edge after
  ``fab_rst_n`` falls, and the third edge clears RUN toward the core, ``run_request`` and the
  configuration registers together.
* The core reads the cleared RUN at the third ``core_clk`` edge after that, so a copy at either of
  the two edges before it catches the reset values (threshold 0, shifts 0 and ``SLOT_LENGTH`` 846).
  The window is two ``core_clk`` cycles wide (1.4 ns), not two ``fab_clk`` cycles as the interface
  document's old note said.
* An armed core takes a ``node_sof`` even in the cycle in which it reads RUN = 0, and the latched
  RUN = 0 drains that event at the next slot start. The event leaves after ``2 x 846`` cycles, the
  reset slot length, instead of ``2 x SLOT_LENGTH`` of the written one.

The same window follows the copies when the core leaves its own reset with RUN = 1. A RUN = 1
write to an idle core is not exposed, because the copy then comes two or three ``core_clk`` cycles
after ``run_request`` rises, well inside the ``fab_clk`` cycle before any reset edge can clear it.

The race test (``+test=fab_race``, a patch in ``eco/`` to a copy of the bench and the reference
model) sweeps the clearing edge from 4 cycles before to 4 cycles after the copy in half-cycle
steps, after a drain and after a core reset, and offers ``node_sof`` in every cycle around the
copy. On the frozen RTL it fails at the fourth drain point, 2.51 cycles before the copy::

  fab_race: drain, sweep point 3, target -2.50, offset -2.510 core cycles (-1.780 ns): effective
    fab_clk edge at 9698.504 ns, copy at core cycle 13682 (9700.283 ns)
  fab_race: EVENTS reads 5, expected 4: waiting until cycle 15444 for the slot of the extra event
  BENCH FAIL fab_race: output slot at cycle 15372 with no event due; word 0 017a0062 (count 1,
    eta 32, phi 30, E_T sum 98) is the event of node_sof cycle 13680, out after 1692 cycles, where
    the written SLOT_LENGTH 778 puts word 0 017a0062 (count 1, eta 32, phi 30, E_T sum 98) at cycle
    15236 and the reset SLOT_LENGTH 846 at cycle 15372 [drain, sweep point 3, target -2.50, offset
    -2.510 core cycles (-1.780 ns)]

The power-up run (``+test=power_up``, core released first) fails on the frozen RTL too, because
the core takes a ``node_sof`` at the fifth edge after the RUN = 1 write, which the new
specification rules out::

  BENCH FAIL power_up: output slot at cycle 6504, but the next event (node_sof cycle 4950) is due
    at cycle 6506

Both lines come from ``signoff run signoff/cluster_refiner_eco.toml --only bench`` on a scratch
copy of the project whose build folder held the frozen RTL with only ``eco/bench.patch`` applied.
The other nine runs passed there.

The fix
-------

After its copy the core stays four cycles in a new state, ``SETTLE``, and arms only if RUN still
reads 1 at each of them, else it returns to ``IDLE`` without an event (``eco/rtl.patch``, three
flops and the next-state logic of the slot timer). Every crossing path is held within one
``core_clk`` period, so a copy that caught a cleared value is followed by the cleared RUN at the
state logic by the fourth edge. The specification, section *Configuration copy and fab reset*,
derives the bound and the port timing. ``SETTLE`` counts as running in ``STATUS``: a first copy of
the change that showed neither running nor idle there made the frozen core control drop ``READY``,
and every bench run failed on its assertion that ``READY`` falls only in reset.

The ECO
-------

``make eco`` copies the RTL, the bench and the model into ``build/eco/src`` and applies the
patches, synthesizes the patched RTL with the frozen synthesis script, and writes the fan-in cones
of the seven registers whose next state the patch changes (``eco/registers.tcl``). ``eco/eco.tcl``
then works on the routed database of release 1.1:

* it adds the three new flops as scan flops on the clock leaf of the slot timer's other state flops
  (``clknet_leaf_93_core_clk``), and copies the cones' 29 gates, connected to the registers and
  ports that feed them;
* it moves the D pins of the four changed existing flops onto the new cones, and sweeps the six
  gates of the old cones that nothing reads any more;
* it cuts the scan link into ``u_timer.state[1]`` and puts the three flops into it (chain 6, now
  962 flops);
* it places each new cell between its neighbours and legalizes with every old cell locked, routes
  the changed nets again on global routes, and repairs setup (15 ps margin) and hold (5 ps) with
  every other net and every old cell closed to repair, as the route stage's margins are;
* it routes in detail, fills, extracts, and writes its own database, DEF, netlist and SPEF. The
  GDS, the picture and the hand-off views are made from them.

The incremental global route also took off the wires of seven nets whose global routes it kept,
the first in engine 2 (``g_engine[2].u_engine/_02002_``), as nets whose pins changed, and the
detailed router wired them again. The frozen check counts 65 rerouted nets, against the 47 that
the ECO changed. The others are those seven and nets that the detailed router rewired near the new
cells, which was not traced net by net. Repair found no setup or hold
violation on the changed nets and added no buffer. The detailed
router reported 9 violations in its first pass and none after the second. The whole ECO takes
about 40 seconds, against about 3 minutes for the frozen flow from synthesis to the routed layout.

Figures
-------

The sign-off run's ``frozen`` check compares the ECO layout with the routed layout of release 1.1
(``build/flow/route/cluster_refiner.def``)::

  PASS  frozen       7 of 7 items passed, 392 s
          note: placement: frozen.except allows 6 changes
          note: clock_tree: frozen.except allows 3 changes

Ports, pins, pin order and outline have no change. The six changes of placement are the six swept
gates, and the three of the clock tree are the three new flops, each listed under ``except``. Its
figures, which the ECO's goals bound:

=================== ======= ======
Figure              Value   Goal
=================== ======= ======
``cells_added``     32      200
``cells_removed``   6       200
``cells_resized``   0
``cells_moved``     0       0
``nets_rerouted``   65      1,000
=================== ======= ======

Release 1.1 against release 1.2, from the whole sign-off run of each (release 1.1: the working-tree
run of commit 20d8e5c, whose figures equal its release run's; release 1.2: the run above):

=============================== ============= =============
Figure                          Release 1.1   Release 1.2
=============================== ============= =============
Setup slack, func, SS           +30.9 ps      +30.9 ps
Setup slack, shift, SS          +238.7 ps     +238.7 ps
Hold slack, func and shift, FF  +8.3 ps       +8.3 ps
Timed endpoints                 63,528        63,540
Placed standard cells           54,200        54,226
Registers                       14,785        14,788
Synthesized cells               48,585        48,554
Standard-cell area              10,007.5 um2  10,010.3 um2
Power, total at TT              179.217 mW    179.225 mW
Clock tree                      5.913 mW      5.914 mW
Registers                       14.383 mW     14.389 mW
Logic                           2.012 mW      2.012 mW
Leakage                         2.673 mW      2.673 mW
SRAMs                           156.909 mW    156.909 mW
Power less the SRAMs            22.308 mW     22.316 mW
Wire length                     465,133 um    465,253 um
Vias                            579,465       579,789
Static IR drop                  0.88%         0.88%
Clock latency, mean at SS       268.1 ps      268.1 ps
Clock skew                      23.7 ps       23.7 ps
Scan-only hold buffers          627           627
Bench, RTL simulation           10.9 s (9     14.3 s (11
                                runs)         runs)
Coverage, lines and branches    99.5%, 99.3%  99.5%, 99.3%
Mutants, all and control        93.3%, 95.0%  93.3%, 95.0%
Layout build                    3 min         3 min frozen, 40 s ECO
``make signoff``, clean         37 min 11 s   39 min 24 s
checkout
CI (``.ci/run``), clean clone   13 min 26 s   16 min 2 s
=============================== ============= =============

The synthesized count is that of the patched RTL's own synthesis, which is the ECO's
``files.synth``. That netlist differs from release 1.1's in more than the slot timer, because
synthesis runs again on the whole design, but only the cones of the seven changed registers were
copied into the layout. The equivalence check of the sign-off run proves the ECO's routed netlist
equal to that netlist, and the ``rtl`` check and ``make equiv`` prove it equal to the patched RTL.

The same three mutants survive as in release 1.1, and the patched slot timer adds none. The power
and IR drop rest on the SRAMs' typical-only views and are estimates, as before.

Not run
-------

* The race test sweeps the reset's effective edge in RTL and gate simulation without cell delays,
  so metastability of the synchronizer and of the copied bits is argued in the specification, not
  simulated.
* An event taken in the race has one node, because ``node_sof`` comes in every cycle around the
  copy and a second ``node_sof`` drops the rest of an event. The check against the reset
  configuration therefore rests on the output time, set by ``SLOT_LENGTH``, and not on the words:
  a copy that lost only ``SHIFTS`` or ``THRESHOLD`` would not show in those events. A fab reset
  clears all three registers at one edge, which is the case that the test covers. The events
  before each drain, with 12 nodes, are checked word by word.
* The damaged-view tests of the view checks were not run again.

