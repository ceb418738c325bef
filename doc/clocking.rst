Cluster refiner clocking
========================

The cluster refiner has two clocks, which are asynchronous to each other. Each has its own tree,
built by ``flow/cts.tcl`` after placement. The table gives the sinks of each tree in the placed
design with four engines.

========== ========= ============= ========== =========== ==============================
Clock      Period    Pin           Registers  Clock gates SRAM clock pins
========== ========= ============= ========== =========== ==============================
core_clk   709 ps    South, x 177  14,510     56          28, on 20 macros
fab_clk    2,857 ps  North, x 95   466        9           None
========== ========= ============= ========== =========== ==============================

The registers include the scan flops of all 16 chains and the register copies that placement
adds. The core_clk gates are the attribute store's six, the cluster builder's 48, and one each in
the merge unit and the control unit. The fab_clk gates are the eight weight staging words and the
counter snapshot.

Targets
-------

The targets below follow from the timing targets of the specification and the sign-off limits.

====================================== =============== ==================================================
Figure                                 Target          Reason
====================================== =============== ==================================================
core_clk register skew, slow corner    40 ps           Registers on port paths must lie within 30 ps of
                                                       the mean arrival, or 5% of the period (35 ps)
core_clk insertion delay, slow corner  300 ps          The 5% derate acts on the branches that launch
                                                       and capture apart, so a short tree keeps it small
SRAM clock pins                        Within the      The SRAM read data go straight into the first
                                       register range  engine stage, and their inputs need hold margin
Clock pin slew, slow corner            70 ps           At most 60 ps at the typical corner
fab_clk register skew                  40 ps           The same limits as core_clk
====================================== =============== ==================================================

core_clk tree
-------------

The core_clk tree starts at its pin on the south edge, west of the keep-out, and is built from LVT
buffers, the Vt of the flops. A BUFx24 drives the root, and BUFx4 to BUFx16f cells form the levels
below. The tree builder groups up to 64 register clock pins under one leaf buffer, and it is given
a skew limit of 40 ps and a slew limit of 70 ps. It built 390 buffers in six to eight levels.

Each SRAM gets a BUFx4 of its own beside its clock pins before the tree is built. The tree builder
then takes the SRAM as a branch of the register tree, in the same way as a clock gate, and balances
its latency with the registers. You should not let the builder see the SRAM pins as plain sinks,
because a builder may put them on a tree of their own, clocked well apart from the registers that
exchange data with them. The two clock pins of a register file share one buffer.

The builder balances each gated branch against the ungated ones. A clock gate is therefore clocked
earlier than the registers, by the delay of the branch behind it (160 ps on core_clk and 100 ps on
fab_clk). The timer's ``report_clock_skew`` counts that as skew, which is why its figure is larger
than the spread of the register latencies. The gate enables have the time that remains.

Wires and layers
----------------

The nets of the upper levels route on M4 to M7, and the upper half of the levels get the tree
builder's non-default rule (double spacing). The leaf nets route like signals on M2 to M7, so that
they reach the register pins. In the routed design the 26.5 mm of clock wire lie 47% on M2 to M4
and 53% on M5 to M7.

Before routing, the flow estimates clock wires with the resistance and capacitance of M5
(19.3 ohm/um) rather than with the platform's clock default of 51.4 ohm/um, which no clock layer
reaches. M5 is the most resistive of the layers M5 to M7 that carry the upper levels, so the
estimate errs on the slow side. The core_clk latency estimated after the tree (254 ps mean at the
slow corner) lies 13 ps above the routed one.

fab_clk tree
------------

The fab_clk tree starts at its pin in the AHB gap on the north edge, above the AHB-Lite slave. It is
small, with 37 buffers in five or six levels.

Hold
----

Hold is repaired at the fast corner with the scan enable left free, so that the shift paths from
each flop's output to the next flop's scan input are repaired too. These paths have no logic, so
most of the hold buffers sit on scan inputs. The clock tree stage aims at 10 ps of hold slack and
adds about 6,400 buffers. The routing stage repairs again on global routes, aiming at 5 ps, and adds
about 1,100 more. ``make hold-report`` counts them by path class and stage, and the run record
*Hold buffers* gives the figures. Nine in ten serve scan shift paths alone, on links between flops
under different leaf buffers or clock gates.

Results
-------

The table gives the latency of the register and SRAM clock pins after routing, with extracted
parasitics, midway between the early and late arrival. Skew is the spread of the register
latencies.

========== ====== ================= ========== ========== ================= ==========
Clock      Corner Registers (ps)    Mean (ps)  Skew (ps)  SRAMs (ps)        Slew (ps)
========== ====== ================= ========== ========== ================= ==========
core_clk   Slow   229.5 to 256.7    240.8      27.1       236.3 to 260.0    62.9
core_clk   Fast   137.5 to 153.1    145.7      15.6       145.6 to 160.5
fab_clk    Slow   174.4 to 180.2    177.3      5.8                          40.3
fab_clk    Fast   101.4 to 108.7    104.9      7.3
========== ====== ================= ========== ========== ================= ==========

The SRAM view is typical only, so the SRAM latencies are estimates. The sign-off timing of the
routed layout gives a clock pin slew of at most 46.2 ps at the typical corner, against 60 ps, and
puts the 93 core_clk port registers within 7.8 ps of the mean arrival, against 35.4 ps.

``make cts`` writes the same table for the tree before routing into
``build/flow/reports/cts.clocks.txt``, and ``make route`` writes it for the routed design into
``build/flow/reports/route.clocks.txt``. The script ``flow/clock_report.tcl`` writes both.
