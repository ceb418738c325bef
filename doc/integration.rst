Cluster refiner integration
===========================

The cluster refiner is handed to the ASIC's top level as a hardened ASAP7 block of
233.28 x 155.52 um, in release 2.2. Its south-east corner holds a 30 x 30 um keep-out for the
ASIC's PLL and its filter. This guide describes the views of the block and what your top level must
respect to use them. The function is specified in *Cluster refiner specification*, the ports and
registers in *Cluster refiner interface* and the layout in *Cluster refiner floorplan*.

Release 2.2 is one layout for two speed grades of ``core_clk``: 1.41 GHz (709 ps), the
specification's grade, and 1.6 GHz (625 ps). It is release 2.1's routed layout with one change made
by metal alone, the edges-dropped flag on bit 31 of word 0 of each cluster slot (section
`Release 2.2`_). Every cell, filler and tap of release 2.1 keeps its place and master, and all 189
pins of the abstract (187 signal pins, VDD and VSS) equal those of release 2.1, 2.0 and 1.2 in name,
order, layer and shape, so a top level that was built for those releases takes this one without
moving a pin. Release 2.1 itself came from the flow and a timing ECO stage after routing; release
2.2's change script wires spare cells on that routed database, and every view is built from the
changed layout.

======== ======== =================== ================== =================================
Grade    Period   Setup slack, SS     Hold slack, FF     Constraints
======== ======== =================== ================== =================================
1.41 GHz 709 ps   +104.9 ps           +9.8 ps            ``cluster_refiner_1410.sdc``
1.6 GHz  625 ps   +20.9 ps            +9.8 ps            ``cluster_refiner_1600.sdc``
======== ======== =================== ================== =================================

The slacks are those of the sign-off timing at each grade, with extracted parasitics, 5% OCV and the
specification's uncertainties, in both modes, from the working-tree sign-off of release 2.2 (run
record *Release 2.2*). They equal release 2.1's. Figures that rest on the SRAM macros' views are
marked as estimates, because those views are typical only. Sections below that name release 2.0 or
2.1 give figures of those layouts, which release 2.2 keeps unless section `Release 2.2`_ says
otherwise.

Views
-----

``make views`` writes every view from the changed layout of release 2.2 into
``build/metal/views/`` and then reads all but the GDS back (see `Checks`_). ``make views-commit``
runs ``make views`` and copies the abstract, both timing models and both constraints files into
the repository's ``views/`` folder, where they are committed. You can therefore take those five
files from a checkout without building. The GDS, the netlist and the parasitics stay in
``build/metal/views/``.

========================= ============================== ====================== ======== ===================================
View                      File                           Lands in               Size     Content
========================= ============================== ====================== ======== ===================================
Layout                    ``cluster_refiner.gds``        ``build/metal/views/`` 106 MB   GDS of the final stage, with the
                                                                                         cells' layouts merged. The SRAMs
                                                                                         are empty cells, which your GDS
                                                                                         merge must fill with their own
                                                                                         layouts.
Abstract                  ``cluster_refiner.lef``        ``build/metal/views/`` 34 kB    Outline, signal pins, supply pins
                                                         and ``views/``                  and obstructions
Netlist                   ``cluster_refiner.v``          ``build/metal/views/`` 12.5 MB  Routed netlist without taps and
                                                                                         fillers
Timing model, SS          ``cluster_refiner_ss.lib``     ``build/metal/views/`` 500 kB   One cell at 0.63 V and 100 C
                                                         and ``views/``
Timing model, FF          ``cluster_refiner_ff.lib``     ``build/metal/views/`` 505 kB   One cell at 0.77 V and 0 C
                                                         and ``views/``
Parasitics, SS and FF     ``cluster_refiner_*.spef``     ``build/metal/views/`` 73 MB    Extraction of the routed wires with
                                                                                each     the platform's rules, for flat
                                                                                         timing with the netlist
Constraints, 1.41 GHz     ``cluster_refiner_1410.sdc``   ``build/metal/views/`` 43 kB    Functional mode at 709 ps, with the
                                                         and ``views/``                  port budgets given at the pins
Constraints, 1.6 GHz      ``cluster_refiner_1600.sdc``   ``build/metal/views/`` 43 kB    Functional mode at 625 ps, with the
                                                         and ``views/``                  port budgets given at the pins
========================= ============================== ====================== ======== ===================================

The sizes are those of the views built from the release layout, and the committed files are byte
for byte the same. The abstract is also byte for byte the abstract of release 1.2. The single
``cluster_refiner.sdc`` of release 1.2 is replaced by the two constraints files. Read the one of
your grade. They differ only in the period of ``core_clk`` and in the bound on the crossings and on
``core_rst_n``, which is one ``core_clk`` period in each (see `Port budgets`_). The models and every
other view serve both grades.

The timing views of each corner come from a session of their own, with only that corner's
libraries loaded and with a copy of the functional constraints that has no ``set_driving_cell``
line. With both corners loaded, the FF model would get the SS clock-to-output. With the drivers,
the model would count the driver of the clock pin into every arc.

The platform has one set of extraction rules, so both SPEF files hold the same resistance and
capacitance. They are written at both corners so that each corner's timing reads its own file.
The models and the constraints cover the functional mode only, in which ``scan_en`` is held at 0.
The scan inputs keep their setup and hold arcs, but ``scan_en`` and ``htrans[0]``, which the
design does not use, have no arcs. The area in the models (21,351.8 um2) is that of the standard
cells without taps and fillers and of the macros. The LEF gives the outline.

Each committed file begins with a comment line saying that ``make views`` generated it from the
routed design. A whole sign-off run compares the committed files with the views that it rebuilds
(see `Checks`_).

Pins
----

The signal pins lie on M4 on the west and east edges and on M5 on the north and south edges. An M4
pin is 0.084 um deep and 0.024 um wide, and an M5 pin 0.024 um wide and 0.084 um deep. The
floorplan places every pin at its position in the abstract of release 1.2. The table gives the span
of the pin centres in the abstract of this release, and the abstract gives each pin's exact
position.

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
the pin with no driver on it. The tree is the same in both grades, so only the period differs.

========== ====== ========== ========== ========== ============= ========== =====================
Clock      Corner Period     Tree, min  Tree, max  Register mean Skew       Budget register,
                                                                            early and late
========== ====== ========== ========== ========== ============= ========== =====================
core_clk   SS     709 or 625 223.8      264.8      240.4         23.3       216.4 and 264.5
core_clk   FF     709 or 625 131.2      164.3      146.1         18.3       133.8 and 158.4
fab_clk    SS     2,857      143.1      161.8      153.2         6.6        139.3 and 167.1
fab_clk    FF     2,857      85.6       97.2       91.9          6.9        85.8 and 98.1
========== ====== ========== ========== ========== ============= ========== =====================

The tree figures come from the models, and the mean and the budget register from the sessions that
wrote them. The skew comes from the clock report that the timing ECO stage writes for its routed
layout (``build/eco/reports/route.clocks.txt`` of release 2.1), which drives every input with a BUFx2 and so shows
each latency later (core_clk 256.3 ps and fab_clk 168.8 ps mean at SS). The driver shifts the
registers of a clock almost alike, so the spread is the block's own. The skew counts the registers
only. The latest SRAM clock pin lies 4.9 ps (SS) and 6.7 ps (FF) after the latest register, and
the SRAM latencies are estimates, because the SRAMs' views are typical only.

The sign-off clock check (``--only clocks`` at each grade), which also drives the pins with a
BUFx2, measures how far the registers at the ports lie from their clock's mean arrival. Its limit
is 5% of the period, so it is tighter at 625 ps. The table gives its figures in ps.

========== ====== ============= ================ ==================== ====================
Clock      Corner Mean arrival  Port registers   Farthest from mean   Limit, 709 and 625 ps
========== ====== ============= ================ ==================== ====================
core_clk   SS     256.8         94               5.2                  35.45 and 31.25
core_clk   FF     154.2         94               8.5                  35.45 and 31.25
fab_clk    SS     167.8         362              3.3                  142.85
fab_clk    FF     98.9          362              3.4                  142.85
========== ====== ============= ================ ==================== ====================

The largest clock slew at a register pin in that check is 48.3 ps at the typical corner, against a
limit of 60 ps.

The clocks are asynchronous to each other. Balance your tree to each clock pin so that your
registers that exchange data with the block are clocked near the pin's arrival plus the mean
register latency. The models' arcs already contain the block's tree and its skew, so your tree
need only allow for its own skew.

Port budgets
------------

The block was closed against budgets that count from the clock arrival at a register near the mean
of its tree. The constraints files give them at the pins instead, as a delay against the clock at
the clock pin. Each budget takes the arrival at that register, as the block's own timing does.
That is the late arrival for a launch and the early one for a capture, at SS for ``-max`` and at FF
for ``-min``. Input delays add the arrival and output delays subtract it. The budgets are the same
in both grades, and so are the delays at the pins.

======================= ========= ========= ============= ============= ================ ================
Ports                   Clock     Direction Budget -max   Budget -min   At pin, SS -max  At pin, FF -min
======================= ========= ========= ============= ============= ================ ================
``node_*``              core_clk  In        280           0             544.5            133.8
``cluster_*``           core_clk  Out       320           0             103.6            -158.4
AHB-Lite inputs         fab_clk   In        1,400         0             1,567.1          85.8
AHB-Lite outputs        fab_clk   Out       1,400         0             1,260.7          -98.1
``scan_in[14:0]``       core_clk  In        280           0             544.5            133.8
``scan_out[14:0]``      core_clk  Out       320           0             103.6            -158.4
``scan_in[15]``         fab_clk   In        280           0             447.1            85.8
``scan_out[15]``        fab_clk   Out       320           0             180.7            -98.1
``core_rst_n``          core_clk  In        0             0             264.5            133.8
``fab_rst_n``           fab_clk   In        0             0             167.1            85.8
======================= ========= ========= ============= ============= ================ ================

All figures are in ps. The resets ``core_rst_n`` and ``fab_rst_n`` are asynchronous, and their
input delays only give the pins a clock. Each must reach its synchronizer within one period of its
domain and has no hold check. For ``core_rst_n`` that is one ``core_clk`` period of your grade
(709 ps at 1.41 GHz, 625 ps at 1.6 GHz), and for ``fab_rst_n`` 2,857 ps. The crossings between the
clocks inside the block, in both directions, are bounded by one ``core_clk`` period of the grade
(709 ps or 625 ps) and have no hold check.

The sign-off timing runs measured these worst port slacks in functional mode, in ps, as their
timing reports at SS and FF list them. The ``core_clk`` setup slacks are 84 ps larger at 709 ps, by
the difference of the periods, and the rest are the same in both grades.

=================== =========== ============= =============
Ports               Check       At 709 ps     At 625 ps
=================== =========== ============= =============
Node inputs         Setup, SS   132.8         48.8
Cluster outputs     Setup, SS   164.5         80.5
AHB-Lite inputs     Setup, SS   459.3         459.3
AHB-Lite outputs    Setup, SS   1,144.4       1,144.4
Node inputs         Hold, FF    24.8          24.8
Cluster outputs     Hold, FF    57.3          57.3
AHB-Lite inputs     Hold, FF    22.8          22.8
AHB-Lite outputs    Hold, FF    78.1          78.1
=================== =========== ============= =============

Timing through the models
-------------------------

The table gives a few arcs of the models as your timing sees them with the constraints loaded: a
propagated clock at the pin, a 10 fF load on each output and the constraints' 5% derate. The
clock-to-output arcs carry no derate of their own, so keep a 5% cell delay derate on the block
instance, as the constraints set. The clock-to-output figures include it. The setup and hold arcs
already contain the block's derates, so do not set a check derate on it. Setup and hold are
measured against the clock at the pin, so they are negative where the block's clock tree is longer
than its input path. The arcs do not depend on the grade.

=================== ========================= ========================= ================
Pin                 SS (ps)                   FF (ps)                   Arc
=================== ========================= ========================= ================
``cluster_first``   378.0 to 452.5            210.9 to 247.1            Clock to output
``cluster_valid``   376.5 to 452.9            210.2 to 246.2            Clock to output
``cluster_data[0]`` 374.1 to 448.2            209.4 to 245.4            Clock to output
``hreadyout``       331.8 to 388.1            175.2 to 202.2            Clock to output
``hrdata[0]``       326.5 to 386.3            173.7 to 201.1            Clock to output
``scan_out[0]``     399.0 to 473.0            213.3 to 249.3            Clock to output
``node_sof``        -30.4 setup, 116.2 hold   -46.3 setup, 91.8 hold    Setup and hold
``node_valid``      -48.3 setup, 138.1 hold   -54.2 setup, 102.5 hold   Setup and hold
``node_data[0]``    -1.7 setup, 98.2 hold     -38.3 setup, 88.4 hold    Setup and hold
``hsel``            475.9 setup, 24.9 hold    223.3 setup, 36.0 hold    Setup and hold
``hwdata[0]``       653.4 setup, 58.8 hold    305.7 setup, 41.6 hold    Setup and hold
``scan_in[0]``      -33.1 setup, 117.9 hold   -44.5 setup, 93.5 hold    Setup and hold
=================== ========================= ========================= ================

The models also give ``core_clk`` a minimum period of 616.6 ps at SS and 456.8 ps at FF. Both grades meet
it, the 1.6 GHz grade with 8.4 ps to spare at SS.

The next table compares the worst port slacks in ps at 625 ps, the period that the checks of
``make views`` read. The routed design is timed with the project's constraints less the pin
drivers, the netlist with the views' constraints and parasitics, and the model with the views'
constraints alone. Setup is compared at SS and hold at FF. At 709 ps the setup slacks of the node
inputs and cluster outputs are 84 ps larger, and the others do not change.

=================== =========== ========= ========= =========
Ports               Check       Routed    Netlist   Model
=================== =========== ========= ========= =========
Node inputs         Setup, SS   53.7      53.7      53.7
AHB-Lite inputs     Setup, SS   447.1     447.1     447.1
Cluster outputs     Setup, SS   44.8      37.2      37.1
AHB-Lite outputs    Setup, SS   1,116.4   1,108.9   1,108.6
Node inputs         Hold, FF    23.3      23.3      23.3
AHB-Lite inputs     Hold, FF    22.0      22.1      22.1
Cluster outputs     Hold, FF    47.5      32.3      32.2
AHB-Lite outputs    Hold, FF    72.2      67.7      67.6
=================== =========== ========= ========= =========

The outputs lose up to 15.2 ps at the pins, because the block credits the clock path that the
output register shares with the register that its budget counts from, and a budget at the pin
cannot. The views are thus on the safe side there. These slacks come from the flow's timing of the
layout. The sign-off figures of `Port budgets`_ differ from them, because sign-off extracts the
layout itself, drives the inputs and counts the budgets from a register of its own near the mean
arrival.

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
Core alone      ``cluster_valid`` and ``cluster_first`` fall to 0 within four ``core_clk`` cycles
                after ``core_rst_n`` falls, even in the middle of an output slot, and the events in
                flight are lost. In simulation, which has no delays, they fall at the third
                ``core_clk`` edge. Node inputs are ignored, and the core's counters are cleared.
                ``STATUS`` shows ``READY`` 0 within four ``fab_clk`` cycles, and every access that
                needs the core gets ERROR. The configuration registers, the staging word and the
                weight memories keep their contents. When the reset ends, the core copies the
                configuration and goes idle, and if RUN is 1 it arms four cycles later and starts
                again at the first ``node_sof`` after that.
Fab alone       Every register returns to its reset value, so RUN is 0, the staging word is 0 and
                ``SLOT_LENGTH`` is 846. A transfer under way is abandoned, and while the slave is
                in reset ``hreadyout`` is 1, ``hresp`` is 0 and no transfer is taken, so your
                master must drive IDLE. The core sees RUN = 0, sends the events in flight and goes
                idle. The weight memories keep their contents.
=============== ===================================================================================

At power-up, assert both resets with both clocks running. Release ``fab_rst_n`` first and
``core_rst_n`` after it. The slave then answers your master while the core is still in reset, with
``STATUS`` at 0, and ``READY`` rising to 1 tells you that the core has left reset and copied its
configuration (``SHIFTS``, ``THRESHOLD`` and ``SLOT_LENGTH``). Wait until ``STATUS`` reads
``READY`` 1 and ``IDLE`` 1 before you load the weights. This is the order that the testbench's
bring-up checks. It holds both resets low for eight ``fab_clk`` cycles and releases the core three
``core_clk`` cycles after the slave. The four-state simulation releases both at once and checks
that no control output is unknown after reset. The testbench's power-up run releases the core
first, six ``fab_clk`` cycles before the slave, and checks that the control outputs are known, that
no event is taken before RUN = 1 and that the events after it are correct.

You may reset the fab domain alone at any time, also while the core starts. The core never takes
an event on a configuration other than the one that the registers held when RUN = 1 was written.
It drains on the copy that it held before the reset, or goes idle, as the interface document's
section "Fab reset" says. After the reset the registers hold their reset values, so write the
configuration again, ``SLOT_LENGTH`` included, before you write RUN = 1.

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

The grade sets the slot length. ``SLOT_LENGTH`` resets to 846, which gives the 423-cycle slots of
the 1.41 GHz schedule and an event latency of 1,692 cycles. For the 1.6 GHz schedule of 400-cycle
slots you must write 800 to ``SLOT_LENGTH`` before you write RUN = 1, and the event latency is then
1,600 cycles. The write is guarded, so it gets ERROR once RUN is 1, and a fab reset returns the
register to 846. Write it again after every fab reset.

Scan
----

The block has 16 scan chains. They are stitched after global placement and ordered again by clock
net once the clock tree is built, so that each chain takes every flop of one clock net (the output
of a leaf buffer or a clock gate) before it moves to the next. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 14 hold the ``core_clk`` flip-flops and chain 15 holds the
``fab_clk`` flip-flops, so no chain crosses a clock domain. ``scan_en`` drives the SE pin of every
scan flip-flop and every clock gate, so every gated clock runs while you shift. The table gives the
chains of the release layout as the scan chain trace found them in its routed DEF.

====== ========= ======== ===============
Chain  Clock     Flops    Inverts
====== ========= ======== ===============
0      core_clk  1,011    Yes
1      core_clk  1,011    Yes
2      core_clk  1,011    Yes
3      core_clk  1,011    Yes
4      core_clk  1,011    Yes
5      core_clk  1,011    Yes
6      core_clk  1,011    Yes
7      core_clk  1,011    Yes
8      core_clk  1,011    No
9      core_clk  1,011    Yes
10     core_clk  1,011    No
11     core_clk  1,011    Yes
12     core_clk  1,011    No
13     core_clk  1,011    Yes
14     core_clk  1,007    Yes
15     fab_clk   452      No
====== ========= ======== ===============

The 15 core chains hold 15,161 flip-flops and lie within 4 flops (0.4%) of each other. They are
longer than in release 1.2, where they held 946 to 962 flops, because the added engine stage holds
199 flops in each engine. The scan flip-flops (SDFH) have only an inverted output, so each flop
passes the inverse of its scan input on. The trace counts these inversions and any inverter on the
links. Chains 0 to 14 hold an odd
number of flops and chain 15 an even number. The links of chains 8, 10 and 12 pass through an odd
number of inverters, and those of every other chain through an even number. Chains 0 to 7, 9, 11,
13 and 14 therefore invert the pattern from ``scan_in`` to ``scan_out``, and your patterns must
allow for that. Chains 8, 10, 12 and 15 do not invert. A full load takes 1,011 shift cycles, the
length of chains 0 to 13, or 10.11 us at 100 MHz.

The polarities depend on the layout, so take them from the chains of this release and not of
release 1.2. Hold repair put 531 buffers on links that only scan shift uses (of 1,288 hold buffers
in all), as ``make hold-report`` counts them on the release layout.

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz) from the tester. Every
flip-flop of a chain shifts on the rising edge of its clock, and ``scan_out[k]`` changes after that
edge. The shift constraints, ``constraints/shift.sdc``, give each scan input and output a budget of
4 ns (40% of the period) against its chain's clock, and the sign-off timing runs check the block in
that mode at both grades. The hand-off views cover the functional mode only, so time the top's
scan paths with constraints of your own at those budgets.

Your top level must do the following:

* Connect ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en`` to the ASIC's test access.
* Hold ``scan_en`` at 0 in functional mode, where ``scan_in`` is ignored and the views give
  ``scan_en`` no arcs.
* In shift mode, run both ``core_clk`` and ``fab_clk`` at 10 ns, because chains 0 to 14 shift on
  ``core_clk`` and chain 15 on ``fab_clk``.

Power and IR drop
-----------------

The sign-off power runs (``--only power`` at 1.41 GHz and ``--only power,ir`` at 1.6 GHz)
simulate the testbench's workload on the routed netlist at each grade's period and read its
activity at the typical corner (0.7 V). The workload runs at the reset ``SLOT_LENGTH`` of 846, so
its slots are 423 cycles long in both grades. The SRAMs' power is their Liberty power plus the
full-rate power per macro that the specification assumes for IR (4 mW for a weight memory and
2 mW for the others at 1.41 GHz, scaled by 1.6 / 1.41 at 1.6 GHz). The logic power is the total
less the SRAMs'. Each figure is the mean over the whole run (7.7 us at 709 ps and 7.2 us at
625 ps), in which the weights are loaded before ten events are sent back to back. The activity
comes from a simulation without cell delays, so glitch power is left out.

======================== ============= ============= ============= =============
Grade                    Total (mW)    SRAMs (mW)    Logic (mW)    Clock tree
                                                                   (mW)
======================== ============= ============= ============= =============
1.41 GHz, 423-cycle slot 180.7         156.9         23.77         6.71
1.6 GHz, 423-cycle slot  204.5         177.7         26.77         7.61
======================== ============= ============= ============= =============

In the 1.6 GHz schedule the slots are 400 cycles long, so events come 423 / 400 times as often as
at the reset slot length. The logic power there is estimated at 27.9 mW. For this estimate the
clock tree (7.61 mW) and the leakage of the logic (0.05 mW) are taken to stay as they are, and the
rest of the logic power (19.11 mW, the flops and the logic between them) to rise by 423 / 400. The
flops' own clock pins draw power in every cycle but are counted in the part that rises, so the
estimate is on the high side. It was not simulated.

The specification limits the static IR drop to 2% per rail. The block and the top share that
limit, because their drops add. The sign-off IR check feeds each rail as an ideal supply over the
block's M9 pins (42 VDD and 43 VSS straps), so it measures the block's own drop, and the rest of
the 2% is left for your grid from the bumps to those pins. It was run at 1.6 GHz, the grade that
draws more, with 204.5 mW in all, which is about 292 mA on each rail. At 1.41 GHz (``--only ir``
of the 1.41 GHz configuration) the worst drop of the two rails was 0.88% (6.19 mV).

===== =========== ================= ================================================== ================
Rail  Limit       Block's drop      Worst point                                        Left for the top
===== =========== ================= ================================================== ================
VDD   2% (14 mV)  0.80% (5.57 mV)   Node memory of engine 2 (x 46.9, y 18.8 um)        1.20% (8.4 mV)
VSS   2% (14 mV)  1.00% (7.02 mV)   SRAM clock buffer of engine 0 (x 39.8, y 150.1 um) 1.00% (7.0 mV)
===== =========== ================= ================================================== ================

These figures are estimates, because the SRAMs have typical views only and draw most of the power.
The 4.54 mW and 2.27 mW per macro that sign-off adds at 1.6 GHz are taken at full rate, so the
share left for your grid is on the safe side. If every current of the block rose by 423 / 400 in
the 400-cycle schedule, the drop on VSS would rise to 1.06% (7.4 mV). That figure is scaled from
the run and was not measured.

Spare cells
-----------

Release 2.1 carries 90 groups of spare cells for later changes by metal alone. Each group holds
two SDFHx1 scan flops, two each of INVx2, BUFx2, NAND2x1 and NOR2x1, one each of AOI21x1,
OAI21x1, AOI22x1, OAI22x1, XOR2x1 and MAJx2, and one TIELOx1, all LVT. The cells are named
``spare_<column>_<row>_<kind><n>``, where the column and row are those of the group's lower left
site. The floorplan document, section *Spare cells*, describes how the groups are placed.

Every gate input and both flops' D pins are on the group's tie net, and the gate outputs are open.
The flops are clocked by the ungated ``core_clk`` tree (``fab_clk`` for the groups marked so),
their scan enable is ``scan_en``, and they lie in the scan chains like every other flop, so each
holds 0 in operation and shifts in scan. A metal-only change may use these cells by rewiring their
pins on M1 to M7: cut a gate input from the tie net and join it to a signal, join a gate output to
its new load, or take a flop's D from the tie net and its QN into the logic while it keeps its
clock and chain. It must not move, add, remove or swap any cell, filler or tap, and must not change
a pin. The listed units keep at least 65 ps of setup at 625 ps at SS (run record *Release 2.1*), so
a change of one or two gates fits there at both grades. A change in the label loop or an engine
datapath is signed off at 1.41 GHz only.

The table gives the groups as the place stage's report (``build/flow/reports/spares.txt``) lists
them, with the middle of each group.

======================== ====== ======== ======== ========
Group                    Layout x (um)   y (um)   Clock
======================== ====== ======== ======== ========
spare_545_336            wide      33.13    93.28 core_clk
spare_980_360            wide      56.62    99.77 core_clk
spare_1746_368           wide      97.98   101.92 core_clk
spare_2496_361           wide     138.48   100.03 core_clk
spare_575_220            wide      34.75    61.97 core_clk
spare_998_202            wide      57.59    57.10 core_clk
spare_1597_226           wide      89.94    63.59 core_clk
spare_2191_214           wide     122.01    60.34 core_clk
spare_3566_214           wide     196.26    60.34 core_clk
spare_3390_355           wide     186.76    98.42 core_clk
spare_3137_240           wide     173.10    67.36 core_clk
spare_3236_200           wide     178.44    56.56 core_clk
spare_3867_289           wide     212.52    80.59 core_clk
spare_3985_363           wide     218.89   100.58 core_clk
spare_1919_278           wide     107.33    77.62 core_clk
spare_1615_300           wide      90.91    83.56 core_clk
spare_1388_314           wide      78.65    87.34 fab_clk
spare_1329_352           wide      75.47    97.61 fab_clk
spare_155_279            wide      12.07    77.89 core_clk
spare_572_276            wide      34.59    77.08 core_clk
spare_2205_290           wide     122.77    80.86 core_clk
spare_2246_281           wide     124.98    78.44 core_clk
spare_2715_197           wide     150.31    55.76 core_clk
spare_2585_226           wide     143.29    63.59 core_clk
spare_2993_185           wide     165.32    52.52 core_clk
spare_2967_224           wide     163.92    63.05 core_clk
spare_2552_275           wide     141.51    76.81 core_clk
spare_2627_299           wide     145.56    83.30 core_clk
spare_655_45             wide      39.07    14.71 core_clk
spare_1144_43            tall      64.64    14.58 core_clk
spare_1607_43            tall      89.64    14.58 core_clk
spare_2533_43            tall     139.64    14.58 core_clk
spare_2996_43            tall     164.65    14.58 core_clk
spare_3444_45            wide     189.68    14.71 core_clk
spare_3696_43            tall     202.45    14.58 core_clk
spare_203_181            wide      14.66    51.44 core_clk
spare_666_137            wide      39.66    39.55 core_clk
spare_2055_181           wide     114.67    51.44 core_clk
spare_2518_137           wide     139.67    39.55 core_clk
spare_3907_137           wide     214.68    39.55 core_clk
spare_2981_323           wide     164.67    89.78 core_clk
spare_203_373            wide      14.66   103.28 core_clk
spare_666_415            wide      39.66   114.61 core_clk
spare_2055_373           wide     114.67   103.28 core_clk
spare_655_508            wide      39.07   139.72 core_clk
spare_1144_506           tall      64.64   139.59 core_clk
spare_1592_508           wide      89.67   139.72 core_clk
spare_2738_506           tall     150.71   139.59 core_clk
spare_3490_508           wide     192.16   139.72 core_clk
spare_1807_553           wide     101.28   151.88 core_clk
spare_1614_113           tall      90.02    33.48 core_clk
spare_1320_231           wide      74.98    64.94 core_clk
spare_2848_356           wide     157.49    98.69 core_clk
spare_1713_475           wide      96.20   130.81 core_clk
spare_4181_335           wide     229.47    93.02 core_clk
spare_3490_433           wide     192.16   119.47 core_clk
spare_2559_421           wide     141.88   116.23 core_clk
spare_2911_421           wide     160.89   116.23 core_clk
spare_1248_374           wide      71.09   103.55 core_clk
spare_4046_225           wide     222.18    63.31 core_clk
spare_2979_102           tall     163.73    30.51 core_clk
spare_1214_328           wide      69.25    91.12 fab_clk
spare_3202_498           tall     175.77   137.43 core_clk
spare_1585_348           wide      89.29    96.53 fab_clk
spare_2784_292           wide     154.03    81.41 core_clk
spare_2916_171           wide     161.16    48.73 core_clk
spare_3122_163           wide     172.29    46.58 core_clk
spare_2439_294           wide     135.41    81.94 core_clk
spare_3003_257           wide     165.86    71.95 core_clk
spare_4113_427           wide     225.80   117.86 core_clk
spare_1374_387           wide      77.89   107.06 core_clk
spare_1766_302           wide      99.06    84.11 core_clk
spare_2774_316           wide     153.50    87.89 core_clk
spare_2684_237           wide     148.63    66.56 core_clk
spare_2539_207           wide     140.81    58.45 core_clk
spare_2966_163           wide     163.86    46.58 core_clk
spare_3476_157           wide     191.40    44.95 core_clk
spare_1276_299           wide      72.60    83.30 fab_clk
spare_2843_209           wide     157.22    58.99 core_clk
spare_2509_254           wide     139.19    71.14 core_clk
spare_2108_278           wide     117.53    77.62 core_clk
spare_1306_163           wide      74.22    46.58 core_clk
spare_1527_327           wide      86.16    90.86 fab_clk
spare_3443_278           wide     189.62    77.62 core_clk
spare_2655_271           wide     147.07    75.73 core_clk
spare_1215_355           wide      69.31    98.42 fab_clk
spare_2608_154           wide     144.53    44.15 core_clk
spare_2381_271           wide     132.27    75.73 core_clk
spare_3260_169           wide     179.74    48.20 core_clk
spare_1459_360           wide      82.48    99.77 fab_clk
======================== ====== ======== ======== ========

The spare flops draw 0.30 mW of the logic power at 1.41 GHz in sign-off's power run on the main
bench's workload. In the 1.6 GHz schedule of 400-cycle slots, the logic power was estimated at
27.87 mW for release 2.0. The spare flops add about 0.34 mW there, since their clock pins draw
power in every cycle at any slot length, which gives about 28.2 mW, above the 27.9 mW that the goal
sets for the main bench's workload. This is an estimate and was not simulated. On the main bench's
workload, the 1.6 GHz sign-off of release 2.1's layout measured 27.13 mW, 0.36 mW above release
2.0's 26.77 mW.

Release 2.2
-----------

Release 2.2 adds the edges-dropped flag to the cluster stream, by metal alone on the routed layout
of release 2.1, in both grades. The ports are those of release 2.1. Bit 31 of word 0 of each output
slot, on ``cluster_data[31]`` in the cycle in which ``cluster_first`` is 1, is 1 when the merge unit
dropped at least one accepted edge of that event (more than 384), so that its clusters may be
incomplete. The member count now takes bits 29:24, and bit 30 of every word and bit 31 of words 1
to 47 are 0. If your logic reads the count as bits 31:24, as release 2.1 allowed, mask bit 31 of
word 0. The specification gives the flag in sections "Cluster words" and "Edges-dropped flag", and
the interface document in section "Cluster output".

The change adds, removes, moves and resizes no cell, and only wires and vias on M1 to M7 change
(on M1 only the 12 landings of new vias on cell pins).
It wires one spare flop and 13 spare gates of three groups and routes 32 nets again, 13 new ones
and 19 whose pins changed. The list ``eco/spare_cells.txt`` names the cells with their roles:

========================= ========= ==================================================================
Cell                      Kind      Output
========================= ========= ==================================================================
``spare_2552_275_nand0``  NAND2     Bit 0 or 1 of the drop count set, from the registers' QN outputs
``spare_2552_275_nand1``  NAND2     Bit 2 or 3 set
``spare_2585_226_nand0``  NAND2     Bit 4 or 5 set
``spare_2585_226_nand1``  NAND2     Bit 6 or 7 set
``spare_2585_226_aoi210`` AOI21     Bit 8 or 9 set, as a NAND2 with B tied low
``spare_2552_275_nor0``   NOR2      None of bits 0 to 3 set
``spare_2552_275_nor1``   NOR2      None of bits 4 to 7 set
``spare_2585_226_oai210`` OAI21     One of bits 0 to 7 set, as a NAND2 with A2 tied low
``spare_2552_275_inv0``   INV       Stage valid bit of S3, from its register's QN output
``spare_2552_275_oai210`` OAI21     Complement of the new flag, 0 when a count bit and the valid bit
                                    are set
``spare_2552_275_aoi220`` AOI22     D of the flag register, the new flag at the slot start and the flag
                                    otherwise, from both polarities of one copy of the slot start
                                    register
``spare_2552_275_flop0``  SDFHx1    Complement of the flag (QN), on its clock and in its scan chain as
                                    before
``spare_4113_427_inv0``   INV       Complement of the output start, from the net of the inverter
                                    beside its register
``spare_4113_427_nor0``   NOR2      Flag AND output start, to D of bit 31 of the output register
========================= ========= ==================================================================

After the change 87 of the 90 groups are complete, and 1,516 of the 1,530 spare cells are unused.
The spare check of the changed layout gives the reach to the nearest complete group in um:

======================== ========== ============ ==================
Cells                    Limit      Release 2.1  After the change
======================== ========== ============ ==================
Every logic cell         25         23.4         26.6
Slot timer               10         6.0          6.0
Merge unit               10         8.5          8.5
Pair sequencer           10         9.8          9.8
AHB slave                10         8.2          8.2
Control core             10         7.4          7.4
Builder control          10         9.2          9.2
======================== ========== ============ ==================

The limits are those that release 2.1 was placed for. A group that gave cells is no longer
complete, so the reach after a change is reported and not held to them. The worst overall reach
now lies beyond 25 um, while the worst reach in every listed unit is unchanged.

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
                  slacks at most 1 ps better than the routed design's and at most 25 ps worse
Timing models     Port slacks through each model within 2 ps of the netlist's at the same corner
================= ====================================================================================

The netlist and model checks read the 1.6 GHz constraints. The 1.41 GHz file is written in the
same way from the same netlist and differs from it only in the period and the bounds that
`Views`_ names, and it is not read back on its own. When the checks were written, each was seen to
fail on a damaged view: an abstract that covers the keep-out, one with a pin moved to the wrong
edge, a SPEF without every 500th net, constraints resolved with the wrong corner's latency, and the
SS model read as the FF one.

A whole sign-off run then compares the committed abstract, timing models and both constraints files
in ``views/`` with the ones that it has just built. It fails when the abstract or a constraints
file differs, or when a Liberty figure differs by more than 1% or 0.5 ps. That check was not part
of the single-check runs behind this guide. The five committed files are byte for byte the files in
``build/metal/views/``.

The following were not checked on the views. The GDS is copied from the final stage and not read
back by ``make views``. Its DRC and LVS belong to the sign-off run, as do power and IR drop. The
SRAM models are typical only, so every figure that involves an SRAM is an estimate. The models were
not compared with the sign-off run's own timing, and no flat timing of the block inside the ASIC
was run. The views describe the functional mode only. The abstract has no antenna figures, because
the platform's LEF states no antenna rules. The scan shift simulation (``make scan-sim``) shifted
every chain of this layout with its traced length and polarity, read every flop in its traced place
in 17 passes (random bits, each bit of the flop's index, all zeros) and passed, in the project's own
checks that followed the Vt passes.
