Cluster refiner integration
===========================

The cluster refiner is handed to the ASIC's top level as a hardened ASAP7 block of
233.28 x 155.52 um, in release 1.2. Its south-east corner holds a 30 x 30 um keep-out for the
ASIC's PLL and its filter. This guide describes the views of the block and what your top level must
respect to use them. The function is specified in *Cluster refiner specification*, the ports and
registers in *Cluster refiner interface* and the layout in *Cluster refiner floorplan*.

Release 1.2 is a functional ECO on the routed layout of release 1.1. It adds 32 cells to the slot
timer (three flops and 29 gates) and removes six, and leaves every other cell where it was. Every
figure in this guide belongs to the release run of release 1.2, which is the ECO layout that
``make signoff`` builds from the release checkout, together with the views made from that layout
and the run's sign-off report. That run gave SIGNOFF PASS, and no check failed. Figures that rest
on the SRAM macros' views are marked as estimates, because those views are typical only.

Views
-----

``make views`` writes every view from the routed ECO layout into ``build/eco/views/`` and then
reads all but the GDS back (see `Checks`_). ``make views-commit`` runs ``make views`` and copies
the abstract, both timing models and the constraints into the repository's ``views/`` folder,
where they are committed. You can therefore take those four files from a checkout without
building. The GDS, the netlist and the parasitics stay in ``build/eco/views/``.

===================== ========================== ====================== ======== ===================================
View                  File                       Lands in               Size     Content
===================== ========================== ====================== ======== ===================================
Layout                ``cluster_refiner.gds``    ``build/eco/views/``   105 MB   GDS of the final stage, with the
                                                                                 cells' layouts merged. The SRAMs
                                                                                 are empty cells, which your GDS
                                                                                 merge must fill with their own
                                                                                 layouts.
Abstract              ``cluster_refiner.lef``    ``build/eco/views/``   34 kB    Outline, signal pins, supply pins
                                                 and ``views/``                  and obstructions
Netlist               ``cluster_refiner.v``      ``build/eco/views/``   12 MB    Routed netlist without taps and
                                                                                 fillers
Timing model, SS      ``cluster_refiner_ss.lib`` ``build/eco/views/``   499 kB   One cell at 0.63 V and 100 C
                                                 and ``views/``
Timing model, FF      ``cluster_refiner_ff.lib`` ``build/eco/views/``   504 kB   One cell at 0.77 V and 0 C
                                                 and ``views/``
Parasitics, SS and FF ``cluster_refiner_*.spef`` ``build/eco/views/``   71 MB    Extraction of the routed wires with
                                                                        each     the platform's rules, for flat
                                                                                 timing with the netlist
Constraints           ``cluster_refiner.sdc``    ``build/eco/views/``   43 kB    Functional mode, with the port
                                                 and ``views/``                  budgets given at the pins
===================== ========================== ====================== ======== ===================================

The sizes are those of the release run's views. The committed files are byte for byte the same.

The timing views of each corner come from a session of their own, with only that corner's
libraries loaded and with a copy of the functional constraints that has no ``set_driving_cell``
line. With both corners loaded, the FF model would get the SS clock-to-output. With the drivers,
the model would count the driver of the clock pin into every arc.

The platform has one set of extraction rules, so both SPEF files hold the same resistance and
capacitance. They are written at both corners so that each corner's timing reads its own file.
The models and the constraints cover the functional mode only, in which ``scan_en`` is held at 0.
The scan inputs keep their setup and hold arcs, but ``scan_en`` and ``htrans[0]``, which the
design does not use, have no arcs. The area in the models (21,033.3 um2) is that of the standard
cells without taps and fillers and of the macros. The LEF gives the outline.

Each committed file begins with a comment line saying that ``make views`` generated it from the
routed design. The sign-off run compares the committed files with the views that it rebuilds (see
`Checks`_).

Pins
----

The signal pins lie on M4 on the west and east edges and on M5 on the north and south edges. An M4
pin is 0.084 um deep and 0.024 um wide, and an M5 pin 0.024 um wide and 0.084 um deep. The table
gives the span of the pin centres in the routed design of the release run. The abstract gives
each pin's exact position.

====== ===== ================================ ===================
Edge   Layer Ports                            Span (um)
====== ===== ================================ ===================
West   M4    ``node_data[27:0]``              y 75.18 to 80.75
West   M4    ``node_valid``                   y 76.04
West   M4    ``node_sof``                     y 76.91
East   M4    ``cluster_data[31:0]``           y 40.04 to 101.96
East   M4    ``cluster_valid``                y 84.78
East   M4    ``cluster_first``                y 84.97
North  M5    ``hrdata[31:0]``                 x 86.70 to 94.86
North  M5    ``hwdata[31:0]``                 x 88.24 to 94.28
North  M5    ``haddr[11:0]``                  x 89.20 to 91.79
North  M5    ``htrans[1:0]``                  x 90.54 (bit 1) and 103.21 (bit 0)
North  M5    ``fab_rst_n``                    x 91.02
North  M5    ``hready``, ``hsel``             x 91.60 and 92.08
North  M5    ``hreadyout``, ``hresp``         x 91.88 and 91.98
North  M5    ``hsize[2:0]``                   x 92.17 to 92.36
North  M5    ``fab_clk``                      x 94.09
North  M5    ``hwrite``                       x 94.96
South  M5    ``core_clk``                     x 177.42
South  M5    ``scan_in[15:0]``                x 177.52 to 178.96
South  M5    ``scan_en``                      x 180.88
South  M5    ``core_rst_n``                   x 185.87
South  M5    ``scan_out[15:0]``               x 197.77 to 199.21
====== ===== ================================ ===================

All 187 signal pins thus lie within y 75.18 to 80.75 on the west edge, y 40.04 to 101.96 on the
east edge, x 86.70 to 103.21 on the north edge and x 177.42 to 199.21 on the south edge.

Keep-out
--------

The keep-out covers x = 203.28 to 233.28 um and y = 0 to 30 um. It is free for the ASIC's PLL and
its filter. The block has no cell, row, wire, supply shape or pin in it, and the abstract has no
obstruction and no pin there, on any layer. No pin lies on the south edge east of x = 201.28 um or
on the east edge below y = 32 um. Everywhere else, M1 to M9 and the implant layers are obstructed
over the whole block, so your router can reach the pins only from outside the outline and cannot
route over the block. The outline in the abstract is the whole rectangle. Place the PLL and its
filter in the keep-out as fixed instances, because a placer that honours the outline would keep
them out.

Supply pins
-----------

The block has one supply, VDD and VSS. Both have their pins on M9 as vertical straps over their
whole length, 42 for VDD and 43 for VSS, 1.6 um wide at a pitch of 5.4 um for each net. VSS and VDD
alternate, 2.7 um apart. The straps run from y = 2.151 um to 153.369 um, which is 2.15 um short of
the die edges. The five VDD and six VSS straps over the keep-out's columns start at y = 31 um,
1 um above the keep-out.

===== ============== ============== ====== =================== ==================
Net   First strap    Last strap     Pitch  Straps              Over the keep-out
      x (um)         x (um)         (um)
===== ============== ============== ====== =================== ==================
VSS   2.36 to 3.96   229.16 to      5.4    43                  6, from y = 31 um
                     230.76
VDD   5.06 to 6.66   226.46 to      5.4    42                  5, from y = 31 um
                     228.06
===== ============== ============== ====== =================== ==================

M9 is the top metal below the pad layer. Your grid must therefore feed the straps from the pad
layer through V9, over the straps themselves. The obstructions leave V9 and the pad layer free.

Clocks
------

The models give each clock pin its clock tree delay, the shortest and the longest latency from
the pin to the block's clock sinks. The table gives them for a rising clock with no slew at the
pin, together with the mean latency of the registers and their skew, which is the spread of the
register latencies. It also gives the early and late arrival, with the constraints' derates, at
the register that the port budgets count from (see `Port budgets`_). All are in ps, counted from
the pin with no driver on it.

========== ====== ======= ========== ========== ============= ========== =====================
Clock      Corner Period  Tree, min  Tree, max  Register mean Skew       Budget register,
                                                                         early and late
========== ====== ======= ========== ========== ============= ========== =====================
core_clk   SS     709     230.8      276.7      251.9         26.1       227.8 and 276.1
core_clk   FF     709     137.6      172.7      155.0         18.2       141.2 and 168.7
fab_clk    SS     2,857   147.0      167.6      156.6         9.1        142.8 and 170.5
fab_clk    FF     2,857   88.3       99.8       94.7          5.8        87.1 and 102.3
========== ====== ======= ========== ========== ============= ========== =====================

The tree figures come from the models, and the mean and the budget register from the sessions that
wrote them. The skew comes from the clock report that the ECO writes for its routed layout
(``build/eco/reports/route.clocks.txt``, as the route stage does for the frozen one), which
drives every input with a BUFx2 and so shows each latency later (core_clk 267.9 ps and fab_clk
174.5 ps mean at SS). The driver shifts the registers of a clock almost alike, so the
spread is the block's own. The skew counts the registers only. The latest SRAM clock pin lies
0.6 ps (SS) and 8.9 ps (FF) after the latest register, and the SRAM latencies are estimates,
because the SRAMs' views are typical only.

The sign-off run's clock check, which also drives the pins with a BUFx2, measures how far the
registers at the ports lie from their clock's mean arrival. The table gives its figures in ps.

========== ====== ============= ================ ==================== ============
Clock      Corner Mean arrival  Port registers   Farthest from mean   Limit
========== ====== ============= ================ ==================== ============
core_clk   SS     268.1         94               7.1                  35.45
core_clk   FF     163.0         94               4.9                  35.45
fab_clk    SS     174.0         362              5.6                  142.85
fab_clk    FF     102.9         362              3.1                  142.85
========== ====== ============= ================ ==================== ============

The largest clock slew at a register pin in that run is 48.9 ps at the typical corner, against a
limit of 60 ps.

The clocks are asynchronous to each other. Balance your tree to each clock pin so that your
registers that exchange data with the block are clocked near the pin's arrival plus the mean
register latency. The models' arcs already contain the block's tree and its skew, so your tree
need only allow for its own skew.

Port budgets
------------

The block was closed against budgets that count from the clock arrival at a register near the mean
of its tree. The constraints in ``cluster_refiner.sdc`` give them at the pins instead, as a delay
against the clock at the clock pin. Each budget takes the arrival at that register, as the block's
own timing does. That is the late arrival for a launch and the early one for a capture, at SS for
``-max`` and at FF for ``-min``. Input delays add the arrival and output delays subtract it.

======================= ========= ========= ============= ============= ================ ================
Ports                   Clock     Direction Budget -max   Budget -min   At pin, SS -max  At pin, FF -min
======================= ========= ========= ============= ============= ================ ================
``node_*``              core_clk  In        280           0             556.1            141.2
``cluster_*``           core_clk  Out       320           0             92.2             -168.7
AHB-Lite inputs         fab_clk   In        1,400         0             1,570.5          87.1
AHB-Lite outputs        fab_clk   Out       1,400         0             1,257.2          -102.3
``scan_in[14:0]``       core_clk  In        280           0             556.1            141.2
``scan_out[14:0]``      core_clk  Out       320           0             92.2             -168.7
``scan_in[15]``         fab_clk   In        280           0             450.5            87.1
``scan_out[15]``        fab_clk   Out       320           0             177.2            -102.3
``core_rst_n``          core_clk  In        0             0             276.1            141.2
``fab_rst_n``           fab_clk   In        0             0             170.5            87.1
======================= ========= ========= ============= ============= ================ ================

All figures are in ps. The resets ``core_rst_n`` and ``fab_rst_n`` are asynchronous, and their
input delays only give the pins a clock. Each must reach its synchronizer within one period of its
domain (709 ps and 2,857 ps), and has no hold check. The crossings between the clocks inside the
block are bounded by 709 ps and have no hold check.

Timing through the models
-------------------------

The table gives a few arcs of the models as your timing sees them with the constraints loaded: a
propagated clock at the pin, a 10 fF load on each output and the constraints' 5% derate. The
clock-to-output arcs carry no derate of their own, so keep a 5% cell delay derate on the block
instance, as the constraints set. The clock-to-output figures include it. The setup and hold arcs
already contain the block's derates, so do not set a check derate on it. Setup and hold are
measured against the clock at the pin, so they are negative where the block's clock tree is longer
than its input path.

=================== ========================= ========================= ================
Pin                 SS (ps)                   FF (ps)                   Arc
=================== ========================= ========================= ================
``cluster_first``   386.8 to 451.2            218.3 to 253.1            Clock to output
``cluster_valid``   361.4 to 425.7            208.4 to 242.1            Clock to output
``cluster_data[0]`` 354.4 to 418.0            205.7 to 238.9            Clock to output
``hreadyout``       307.7 to 360.0            169.6 to 194.9            Clock to output
``hrdata[0]``       368.1 to 422.8            197.0 to 225.8            Clock to output
``scan_out[0]``     370.6 to 440.8            210.3 to 246.0            Clock to output
``node_sof``        -10.3 setup, 111.2 hold   -39.2 setup, 88.6 hold    Setup and hold
``node_valid``      -63.7 setup, 148.2 hold   -64.2 setup, 110.1 hold   Setup and hold
``node_data[0]``    -45.2 setup, 130.0 hold   -60.4 setup, 107.5 hold   Setup and hold
``hsel``            478.5 setup, 34.9 hold    219.7 setup, 41.6 hold    Setup and hold
``hwdata[0]``       598.3 setup, 71.8 hold    265.9 setup, 53.2 hold    Setup and hold
``scan_in[0]``      -66.9 setup, 150.3 hold   -65.6 setup, 112.2 hold   Setup and hold
=================== ========================= ========================= ================

The next table compares the worst port slacks in ps. The routed design is timed with the project's
constraints less the pin drivers, the netlist with the views' constraints and parasitics, and the
model with the views' constraints alone. Setup is compared at SS and hold at FF.

=================== =========== ========= ========= =========
Ports               Check       Routed    Netlist   Model
=================== =========== ========= ========= =========
Node inputs         Setup, SS   142.2     142.2     142.2
AHB-Lite inputs     Setup, SS   451.2     451.2     451.2
Cluster outputs     Setup, SS   151.8     143.6     143.6
AHB-Lite outputs    Setup, SS   1,134.9   1,127.4   1,127.0
Node inputs         Hold, FF    23.1      23.1      23.1
AHB-Lite inputs     Hold, FF    16.7      16.7      16.7
Cluster outputs     Hold, FF    33.7      28.6      28.5
AHB-Lite outputs    Hold, FF    61.4      56.6      56.5
=================== =========== ========= ========= =========

The outputs lose up to 8.2 ps at the pins, because the block credits the clock path that the
output register shares with the register that its budget counts from, and a budget at the pin
cannot. The views are thus on the safe side there.

Resets
------

The resets are specified in *Cluster refiner interface*, section "Resets", with its sections "Core
reset" and "Fab reset", and in *Cluster refiner specification*, section "Reset and clock domains".
Both are active low and asynchronous at the pins, and each is synchronized by two flip-flops into
its own domain. The logic inside uses synchronous reset, so the clock of a domain must run while
its reset is low. Hold each reset low for at least five ``fab_clk`` cycles (14.3 ns). A reset of
one domain leaves the other domain running.

=============== ===================================================================================
Reset           What it does
=============== ===================================================================================
Core alone      ``cluster_valid`` and ``cluster_first`` fall to 0 within three ``core_clk`` cycles,
                even in the middle of an output slot, and the events in flight are lost. Node
                inputs are ignored, and the core's counters are cleared. ``STATUS`` shows
                ``READY`` 0 within four ``fab_clk`` cycles, and every access that needs the core
                gets ERROR. The configuration registers, the staging word and the weight memories
                keep their contents. When it ends, the core copies the configuration and goes idle, and if
                RUN is 1 it arms four cycles later and starts again at the first ``node_sof`` after that.
Fab alone       Every register returns to its reset value, so RUN is 0 and the staging word is 0. A
                transfer under way is abandoned, and while the slave is in reset ``hreadyout`` is 1,
                ``hresp`` is 0 and no transfer is taken, so your master must drive IDLE. The core
                sees RUN = 0, sends the events in flight and goes idle. The weight memories keep
                their contents.
=============== ===================================================================================

At power-up, assert both resets with both clocks running. Release ``fab_rst_n`` first and
``core_rst_n`` after it. The slave then answers your master while the core is still in reset, with
``STATUS`` at 0, and ``READY`` rising to 1 tells you that the core has left reset and copied its
configuration (``SHIFTS``, ``THRESHOLD`` and ``SLOT_LENGTH``). Wait until ``STATUS`` reads
``READY`` 1 and ``IDLE`` 1 before you load the weights. This is the order that the testbench's
bring-up checks. It holds both resets low for eight ``fab_clk`` cycles and releases the core three
``core_clk`` cycles after the slave. The four-state simulation releases both at once and finds no
control output unknown after reset. The testbench's power-up run releases the core first, six
``fab_clk`` cycles before the slave, and finds the control outputs known, no event taken before
RUN = 1 and the events after it correct.

You may reset the fab domain alone at any time, also while the core starts. The core never takes
an event on a configuration other than the one that the registers held when RUN = 1 was written.
It drains on the copy that it held before the reset, or goes idle, as the interface document's
section "Fab reset" says. After the reset the registers hold their reset values, so write the
configuration again before you write RUN = 1.

The interface document's section "Where requests meet" gives the outcome of an access in the first
cycle after each reset:

=============================================== ===================================================
Access                                          Outcome
=============================================== ===================================================
Transfer whose address phase comes in the first Taken, held in wait states until the slave leaves
cycle after ``fab_rst_n`` rises                 reset, and completed against the reset values. It
                                                gets ERROR if it needs the core, because ``STATUS``
                                                still reads 0.
Transfer in the first cycle after               Completes as usual if it does not need the core,
``core_rst_n`` rises                            and gets ERROR if it does, because ``READY`` still
                                                reads 0.
``node_sof`` in the first cycle after           Ignored with its words, and nothing is counted.
``core_rst_n`` rises
=============================================== ===================================================

Registers
---------

The register map, with each register's address, access, reset value and fields, is given in
*Cluster refiner interface*, section "Registers". The guard on the configuration registers is in
its section "Guarded registers", and the sequences for starting, stopping, loading weights and
reading counters are in its section "Operation".

Scan
----

The block has 16 scan chains. They are stitched after global placement and ordered again by clock
net once the clock tree is built, so that each chain takes every flop of one clock net (the output
of a leaf buffer or a clock gate) before it moves to the next. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 14 hold the ``core_clk`` flip-flops and chain 15 holds the
``fab_clk`` flip-flops, so no chain crosses a clock domain. ``scan_en`` drives the SE pin of every
scan flip-flop and every clock gate, so every gated clock runs while you shift. The table gives the
chains of the routed design of the release run, as the scan chain trace found them and the scan
shift simulation shifted them.

====== ========= ======== ===============
Chain  Clock     Flops    Inverts
====== ========= ======== ===============
0      core_clk  959      Yes
1      core_clk  959      Yes
2      core_clk  959      Yes
3      core_clk  959      Yes
4      core_clk  959      Yes
5      core_clk  959      Yes
6      core_clk  962      No
7      core_clk  959      Yes
8      core_clk  959      Yes
9      core_clk  959      Yes
10     core_clk  959      No
11     core_clk  959      Yes
12     core_clk  959      Yes
13     core_clk  959      Yes
14     core_clk  946      Yes
15     fab_clk   452      No
====== ========= ======== ===============

The ECO put its three new flops into chain 6, between two flops of their own clock net, by
cutting one link, so chain 6 is three flops longer than in release 1.1 and the order of every
other flop is unchanged. The 15 core chains hold 14,375 flip-flops and lie within 16 flops (1.7%)
of each other. The scan flip-flops (SDFH) have only an inverted output, so each flop passes the
inverse of its scan input on. The trace counts these inversions and any inverter on the links.
Chains 0 to 5 and 7 to 13 hold an odd number of flops, and chains 6 and 14 an even number. The
links of chains 10 and 14 pass through five inverters each, and those of every other chain through
an even number. Chains 0 to 5, 7 to 9 and 11 to 14 therefore invert the pattern from ``scan_in``
to ``scan_out``, and your patterns must allow for that. Chains 6 and 10 do not invert, and neither
does chain 15, which holds 452 flops. A full load takes 962 shift cycles, the length of chain 6, or
9.62 us at 100 MHz.

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz) from the tester. Every
flip-flop of a chain shifts on the rising edge of its clock, and ``scan_out[k]`` changes after that
edge. The shift constraints, ``constraints/shift.sdc``, give each scan input and output a budget of
4 ns (40% of the period) against its chain's clock, and the sign-off run checks the block in that
mode. The hand-off views cover the functional mode only, so time the top's scan paths with
constraints of your own at those budgets.

Your top level must do the following:

* Connect ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en`` to the ASIC's test access.
* Hold ``scan_en`` at 0 in functional mode, where ``scan_in`` is ignored and the views give
  ``scan_en`` no arcs.
* In shift mode, run both ``core_clk`` and ``fab_clk`` at 10 ns, because chains 0 to 14 shift on
  ``core_clk`` and chain 15 on ``fab_clk``.

IR drop
-------

The specification limits the static IR drop to 2% per rail. The block and the top share that
limit, because their drops add. The sign-off run's IR check feeds each rail as an ideal supply over
the block's M9 pins (42 VDD and 43 VSS straps), so it measures the block's own drop, and the rest of
the 2% is left for your grid from the bumps to those pins. The release run measured the drop at the
typical corner (0.7 V) with the workload's activity, at 179.2 mW in all, which is about 256 mA on
each rail.

===== =========== ================= ================================================== ================
Rail  Limit       Block's drop      Worst point                                        Left for the top
===== =========== ================= ================================================== ================
VDD   2% (14 mV)  0.76% (5.29 mV)   Leaf clock buffer of engine 3 (x 110.9, y 55.9 um) 1.24% (8.7 mV)
VSS   2% (14 mV)  0.88% (6.18 mV)   SRAM clock buffer of engine 0 (x 39.8, y 150.1 um) 1.12% (7.8 mV)
===== =========== ================= ================================================== ================

These figures are estimates, because the SRAMs have typical views only and draw most of the power.
In the sign-off power the 20 SRAMs draw 156.9 mW, their Liberty power plus the 4 mW or 2 mW per
macro that the specification assumes for IR, so the share left for your grid is on the safe side.

Checks
------

``make views`` reads each view back in a fresh session and fails when a check fails. Every check
below passed on the views of the release layout.

================= ====================================================================================
View              Checked
================= ====================================================================================
Abstract          Class and size against the routed die, one pin for each port bit of the netlist with
                  its direction, each pin on its edge and layer, no pin in or beside the keep-out, VDD
                  and VSS on M9 only and outside the keep-out, no obstruction in the keep-out, and
                  M1 to M9 obstructed everywhere else
Netlist, SPEF     Every driver with a load annotated at each corner, ``check_setup`` clean with the
and constraints   views' constraints, worst slack equal to the routed design's within 1 ps, and port
                  slacks no better than the routed design's and at most 25 ps worse
Timing models     Port slacks through each model within 2 ps of the netlist's at the same corner
================= ====================================================================================

Each check was seen to fail on a damaged view: an abstract that covers the keep-out, one with a
pin moved to the wrong edge, a SPEF without every 500th net, constraints resolved with the wrong
corner's latency, and the SS model read as the FF one.

The sign-off run's rebuilt check then compares the committed abstract, timing models and
constraints in ``views/`` with the ones that the run has just built. It fails when the abstract or
the constraints differ, or when a Liberty figure differs by more than 1% or 0.5 ps. In the release
run all four files passed, and both Liberty files had no entry that differed.

The following were not checked on the views. The GDS is copied from the final stage and not read
back by ``make views``. Its DRC and LVS belong to the sign-off run, as do power and IR drop. The
SRAM models are typical only, so every figure that involves an SRAM is an estimate. The models were
not compared with the sign-off run's own timing, and no flat timing of the block inside the ASIC
was run. The views describe the functional mode only. The abstract has no antenna figures, because
the platform's LEF states no antenna rules.
