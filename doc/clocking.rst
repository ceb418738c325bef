Cluster refiner clocking
========================

The cluster refiner has two clocks, which are asynchronous to each other. Each has its own tree,
built by ``flow/cts.tcl`` after placement. ``core_clk`` runs at 709 ps in the 1.41 GHz grade and at
625 ps in the 1.6 GHz grade, and one layout serves both. The trees are derived again for that
layout, and the clock pins keep their positions. Release 3.0 builds them again with the same scripts
on its new layout. This document describes the trees of release 1.2 at 709 ps. The table gives their
sinks in the routed design.

========== ========= ============= ========== =========== ==============================
Clock      Period    Pin           Registers  Clock gates SRAM clock pins
========== ========= ============= ========== =========== ==============================
core_clk   709 ps    South, x 177  14,375     345         28, on 20 macros
fab_clk    2,857 ps  North, x 95   452        9           None
========== ========= ============= ========== =========== ==============================

The registers include the scan flops of all 16 chains and the register copies that placement adds.
The added engine stage of the 1.6 GHz layout puts 796 more flops on core_clk in synthesis, 199 in
each engine. The core_clk gates are the attribute store's 295, the cluster builder's 48, and one
each in the merge unit and the control unit. The fab_clk gates are the eight weight staging words
and the counter snapshot.

The attribute store gates its clock in two levels. Each of its four attribute buffers (48 entries
of 22 bits) and two eta buffers (48 entries of 6 bits) has a gate that opens when that buffer is
written, and behind it one gate for each entry, which opens when the entry's index is decoded. Both
enables are decoded from the store's bus register, which holds the write strobe, the buffer and the
entry index one cycle after the loader drives them, so they start at core_clk registers. An entry's
flops thus see a clock edge only in the cycle in which the entry is written, once an event, and
need no multiplexer to hold their value, while the buffer gate keeps the entry gates still when
the buffer is not written. The entry gate sits behind the buffer gate, so its enable has the cycle
less the time by which that gate is clocked ahead of the registers (see below). A further gate
clocks the 224 read select copies only in reset and when the slot index has moved on. In shift
mode the scan enable opens every gate.

Targets
-------

The targets below follow from the timing targets of the specification and the sign-off limits.
Sign-off holds the registers on port paths within 5% of the period of their clock's mean arrival,
which is 35.45 ps at 709 ps and 31.25 ps at 625 ps. Because one tree serves both grades, it is
built to the 625 ps targets.

====================================== ============ ============ ==========================================
Figure                                 At 709 ps    At 625 ps    Reason
====================================== ============ ============ ==========================================
core_clk register skew, slow corner    40 ps        35 ps        Port registers within 30 ps (709 ps) and
                                                                 26 ps (625 ps) of the mean arrival, about
                                                                 5 ps inside the sign-off limit
core_clk insertion delay, slow corner  300 ps       300 ps       The 5% derate acts on the branches that
                                                                 launch and capture apart, so a short tree
                                                                 keeps it small
SRAM clock pins, slow and fast corner  Within the   Within the   The SRAM read data go straight into the
                                       register     register     first engine stage, and their inputs need
                                       range        range        hold margin
Clock pin slew, slow corner            70 ps        70 ps        At most 60 ps at the typical corner
fab_clk register skew                  40 ps        40 ps        The period of fab_clk does not change
====================================== ============ ============ ==========================================

At 625 ps the SRAM clock pins keep the target of release 1.2 rather than a margin in picoseconds.
A pin clocked after the latest register takes that time from the first engine stage, whose
budget is 84 ps shorter than at 709 ps, and a pin clocked before the earliest register takes it
from the hold margin of the SRAM inputs.

core_clk tree
-------------

The core_clk tree starts at its pin on the south edge, west of the keep-out, and is built from LVT
buffers, the Vt of the flops. A BUFx24 drives the root, and BUFx4 to BUFx16f cells form the levels
below. The tree builder groups up to 64 register clock pins under one leaf buffer, and it is given
the skew target of the grade that the layout is closed at and a slew limit of 70 ps. In the 709 ps
layout of release 1.2 it built 545 buffers in up to eight levels, 514 of them leaf buffers, with a
skew limit of 40 ps.

Each SRAM gets a BUFx4 of its own beside its clock pins before the tree is built. The tree builder
then takes the SRAM as a branch of the register tree, in the same way as a clock gate, and balances
its latency with the registers. You should not let the builder see the SRAM pins as plain sinks,
because a builder may put them on a tree of their own, clocked well apart from the registers that
exchange data with them. The two clock pins of a register file share one buffer.

The builder balances the buffer's input with the registers, so the SRAM pins come one buffer delay
after them. Since release 2.1 the clock tree stage hangs an SRAM's buffer one level up the tree
where that puts its pins further inside the register range at both corners, and the ECO stage
sizes each SRAM's buffer on extracted parasitics for the same aim, without letting the pins' slew
pass 60 ps at the slow corner. From release 2.1 on, the spare flops are sinks of the ungated tree
like every other register (run record *Release 2.1*).

The builder balances each gated branch against the ungated ones. A clock gate is therefore clocked
earlier than the registers, by the delay of the branch behind it (up to 200 ps on core_clk, for a
buffer gate of the attribute store, and 105 ps on fab_clk in the 709 ps layout, by the tree
builder's report). The timer's
``report_clock_skew`` counts that as skew, which is why its figure is larger than the spread of
the register latencies. The gate enables have the time that remains.

Wires and layers
----------------

The nets of the upper levels route on M4 to M7, and the upper half of the levels get the tree
builder's non-default rule (double spacing). The leaf nets route like signals on M2 to M7, so that
they reach the register pins. In the routed 709 ps design the 23.0 mm of clock wire lie 56% on M2
to M4 and 44% on M5 to M7. The leaf nets behind the attribute store's entry gates are short and stay
low.

Before routing, the flow estimates clock wires with the resistance and capacitance of M5
(19.3 ohm/um) rather than with the platform's clock default of 51.4 ohm/um, which no clock layer
reaches. M5 is the most resistive of the layers M5 to M7 that carry the upper levels, so the
estimate errs on the slow side. In the 709 ps layout the core_clk latency estimated after the tree
(276.7 ps mean at the slow corner) lies 8.8 ps above the routed one.

fab_clk tree
------------

The fab_clk tree starts at its pin in the AHB gap on the north edge, above the AHB-Lite slave. It is
small, with 44 buffers in five levels.

Hold
----

Hold is repaired at the fast corner with the scan enable left free, so that the shift paths from
each flop's output to the next flop's scan input are repaired too. These paths have no logic, so a
scan link needs a hold buffer wherever its capture flop is clocked so much later than its launch
flop that the clock-to-output delay no longer covers the skew, the hold time and the margins.
Between two flops on one clock net it happened in neither release.

The chains are therefore stitched twice. After global placement they follow the die row by row,
which serves the placement checks and the repairs before the tree. Once the tree is built,
``flow/scan_order.tcl`` stitches every chain again so that it takes all the flops of one clock net
(a leaf buffer's or a clock gate's output) before it moves to the next net. The nets follow one
another along bands 14 um high, west to east and back, by the mean location of their flops, and
each net's flops are walked from the one nearest to the last flop taken. The core order is then cut
into chains 0 to 14 of equal length, and chain 15 takes the fab_clk flops. A chain that would end
on a synchronizer's first stage ends on the flop before it instead.

The clock tree stage aims at 10 ps of hold slack and the routing stage, on global routes, at 5 ps,
on top of the 8 ps of hold uncertainty. In the 709 ps layout of release 1.1, which release 1.2
keeps, they add 991 and 460 buffers. The 14,824 scan flops sit on 535 clock nets, so the 16 chains
must cross between nets at least 519 times. They cross 533 times, and 627 buffers serve scan shift
paths alone, about 1.2 for every crossing. ``make hold-report`` counts the buffers by path class and
stage and fails above 1,500 scan-only buffers. The run record *Hold buffers* compares release 1.0,
whose chains crossed 7,677 times and took 6,716 scan-only buffers.

Results
-------

The table gives the latency of the register and SRAM clock pins of release 1.2 at 709 ps after
routing, with extracted parasitics, midway between the early and late arrival. Skew is the spread
of the register latencies. The latencies do not depend on the period, but the 625 ps layout has a
tree of its own.

========== ====== ================= ========== ========== ================= ==========
Clock      Corner Registers (ps)    Mean (ps)  Skew (ps)  SRAMs (ps)        Slew (ps)
========== ====== ================= ========== ========== ================= ==========
core_clk   Slow   257.3 to 283.5    267.9      26.1       263.1 to 284.1    69.3
core_clk   Fast   150.0 to 168.2    162.2      18.2       162.2 to 177.1
fab_clk    Slow   170.9 to 180.0    174.5      9.1                          33.0
fab_clk    Fast   99.1 to 105.0     102.7      5.8
========== ====== ================= ========== ========== ================= ==========

The SRAM view is typical only, so the SRAM latencies are estimates. The latest SRAM clock pin lies
0.6 ps after the latest register at the slow corner and 8.9 ps after it at the fast corner, so the
SRAMs miss the target of lying within the register range by that much. The sign-off timing passes
at both corners with them. The sign-off run of release 1.2 gives a clock pin slew of at most
48.9 ps at the typical corner, against 60 ps, and puts the 94 core_clk port registers within
7.1 ps of the mean arrival at the slow corner, against 35.45 ps.

``make cts`` writes the same table for the tree before routing into
``build/flow/reports/cts.clocks.txt``, and ``make route`` writes it for the routed design into
``build/flow/reports/route.clocks.txt``. The script ``flow/clock_report.tcl`` writes both.
