Cluster refiner integration
===========================

The cluster refiner is handed to the ASIC's top level as a hardened ASAP7 block of
233.28 x 155.52 um, in release 3.0. Its south-east corner holds a 30 x 30 um keep-out for the
ASIC's PLL and its filter. This guide describes the views of the block and what your top level must
respect to use them. The function is specified in *Cluster refiner specification*, the ports and
registers in *Cluster refiner interface* and the layout in *Cluster refiner floorplan*.

Release 3.0 is one layout for two speed grades of ``core_clk``: 1.41 GHz (709 ps), the
specification's grade, and 1.6 GHz (625 ps). It is a new base on all layers, laid out again from
RTL that carries the edges-dropped flag of release 2.2 on bit 31 of word 0 of each cluster slot
(section `Release 3.0`_). The outline and the floorplan are those of release 2.2, and the 189 pins
of the abstract (187 signal pins, VDD and VSS) are placed as in releases 2.2, 2.1, 2.0 and 1.2 in
name, order, layer and shape. The pin comparison (``make pins-compare``) holds every PIN section of
the abstract to release 2.2's, so a top level that was built for those releases takes this one
without moving a pin. The layout comes from the flow and a timing ECO stage after routing, and
every view is built from that routed layout.

======== ======== =================== ================== =================================
Grade    Period   Setup slack, SS     Hold slack, FF     Constraints
======== ======== =================== ================== =================================
1.41 GHz 709 ps   +104.9 ps           +9.8 ps            ``cluster_refiner_1410.sdc``
1.6 GHz  625 ps   +20.9 ps            +9.8 ps            ``cluster_refiner_1600.sdc``
======== ======== =================== ================== =================================

The slacks are those of the sign-off timing at each grade, with extracted parasitics, 5% OCV and the
specification's uncertainties, in both modes, from the release run of release 3.0 (run record
*Release 3.0*). Figures that rest on the SRAM macros' views are marked as estimates,
because those views are typical only.

Views
-----

``make views`` writes every view from the routed layout of the timing ECO stage into
``build/eco/views/`` and then reads all but the GDS back (see `Checks`_). ``make views-commit``
runs ``make views`` and copies the abstract, both timing models and both constraints files into
the repository's ``views/`` folder, where they are committed. You can therefore take those five
files from a checkout without building. The GDS, the netlist and the parasitics stay in
``build/eco/views/``.

========================= ============================== ====================== ======== ===================================
View                      File                           Lands in               Size     Content
========================= ============================== ====================== ======== ===================================
Layout                    ``cluster_refiner.gds``        ``build/eco/views/``   107 MB   GDS of the final stage, with the
                                                                                         cells' layouts merged. The SRAMs
                                                                                         are empty cells, which your GDS
                                                                                         merge must fill with their own
                                                                                         layouts.
Abstract                  ``cluster_refiner.lef``        ``build/eco/views/``   34 kB    Outline, signal pins, supply pins
                                                         and ``views/``                  and obstructions
Netlist                   ``cluster_refiner.v``          ``build/eco/views/``   12.7 MB  Routed netlist without taps and
                                                                                         fillers
Timing model, SS          ``cluster_refiner_ss.lib``     ``build/eco/views/``   503 kB   One cell at 0.63 V and 100 C
                                                         and ``views/``
Timing model, FF          ``cluster_refiner_ff.lib``     ``build/eco/views/``   509 kB   One cell at 0.77 V and 0 C
                                                         and ``views/``
Parasitics, SS and FF     ``cluster_refiner_*.spef``     ``build/eco/views/``   74 MB    Extraction of the routed wires with
                                                                                each     the platform's rules, for flat
                                                                                         timing with the netlist
Constraints, 1.41 GHz     ``cluster_refiner_1410.sdc``   ``build/eco/views/``   43 kB    Functional mode at 709 ps, with the
                                                         and ``views/``                  port budgets given at the pins
Constraints, 1.6 GHz      ``cluster_refiner_1600.sdc``   ``build/eco/views/``   43 kB    Functional mode at 625 ps, with the
                                                         and ``views/``                  port budgets given at the pins
========================= ============================== ====================== ======== ===================================

The sizes are those of the views built from the release layout, and the committed files are byte for
byte the same. The abstract of release 3.0 is also byte for byte the abstract of releases 2.2 and 1.2. The
single ``cluster_refiner.sdc`` of release 1.2 is replaced by the two constraints files. Read the one
of your grade. They differ only in the period of ``core_clk`` and in the bound on the crossings and
on ``core_rst_n``, which is one ``core_clk`` period in each (see `Port budgets`_). The models and
every other view serve both grades.

The timing views of each corner come from a session of their own, with only that corner's
libraries loaded and with a copy of the functional constraints that has no ``set_driving_cell``
line. With both corners loaded, the FF model would get the SS clock-to-output. With the drivers,
the model would count the driver of the clock pin into every arc.

The platform has one set of extraction rules, so both SPEF files hold the same resistance and
capacitance. They are written at both corners so that each corner's timing reads its own file.
The models and the constraints cover the functional mode only, in which ``scan_en`` is held at 0.
The scan inputs keep their setup and hold arcs, but ``scan_en`` and ``htrans[0]``, which the
design does not use, have no arcs. The area in the models (21,591.0 um2) is that of the standard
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

The models give each clock pin its clock tree delay, the shortest and the longest latency from the
pin to the block's clock sinks. The table gives them for a rising clock with no slew at the pin,
together with the mean latency of the registers and their skew, which is the spread of the register
latencies. It also gives the early and late arrival, with the constraints' derates, at the register
that the port budgets count from (see `Port budgets`_). All are in ps, counted from the pin with no
driver on it. The tree is the same in both grades, so only the period differs.

========== ====== ========== ========== ========== ============= ========== =====================
Clock      Corner Period     Tree, min  Tree, max  Register mean Skew       Budget register,
                                                                            early and late
========== ====== ========== ========== ========== ============= ========== =====================
core_clk   SS     709 or 625 220.6      270.3      244.5         29.5       225.4 and 263.7
core_clk   FF     709 or 625 130.2      160.5      149.2         21.9       138.0 and 160.3
fab_clk    SS     2,857      140.7      163.5      150.6         11.0       136.4 and 164.9
fab_clk    FF     2,857      84.3       95.8       90.2          6.5        82.7 and 97.6
========== ====== ========== ========== ========== ============= ========== =====================

The tree figures come from the models, and the mean and the budget register from the sessions that
wrote them. The skew comes from the clock report that the timing ECO stage writes for its routed
layout (``build/eco/reports/route.clocks.txt``), which drives every input with a BUFx2 and so shows
each latency later (core_clk 265.6 ps and fab_clk 166.3 ps mean at SS). The driver shifts
the registers of a clock almost alike, so the spread is the block's own. The skew counts the
registers only. The SRAM clock pins lie from 258.7 to 274.9 ps at SS, inside the registers' 250.7
to 280.3 ps, and from 155.0 to 166.0 ps at FF, where the latest comes 0.7 ps after the latest
register (165.3 ps). The SRAM latencies are estimates, because the SRAMs' views are typical only.

The sign-off clock check (``--only clocks`` at each grade), which also drives the pins with a
BUFx2, measures how far the registers at the ports lie from their clock's mean arrival. Its limit
is 5% of the period, so it is tighter at 625 ps. The table gives its figures in ps, from the
sign-off runs of release 3.0's working tree (run record *Release 3.0*).

========== ====== ============= ================ ==================== ====================
Clock      Corner Mean arrival  Port registers   Farthest from mean   Limit, 709 and 625 ps
========== ====== ============= ================ ==================== ====================
core_clk   SS     264.6         94               10.2                 35.45 and 31.25
core_clk   FF     158.1         94               6.5                  35.45 and 31.25
fab_clk    SS     164.9         363              6.0                  142.85
fab_clk    FF     96.8          363              2.5                  142.85
========== ====== ============= ================ ==================== ====================

The largest clock slew at a register pin in that check is 43.9 ps at the typical corner, against a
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
``node_*``              core_clk  In        280           0             543.7            138.0
``cluster_*``           core_clk  Out       320           0             94.6             -160.3
AHB-Lite inputs         fab_clk   In        1,400         0             1,564.9          82.7
AHB-Lite outputs        fab_clk   Out       1,400         0             1,263.6          -97.6
``scan_in[14:0]``       core_clk  In        280           0             543.7            138.0
``scan_out[14:0]``      core_clk  Out       320           0             94.6             -160.3
``scan_in[15]``         fab_clk   In        280           0             444.9            82.7
``scan_out[15]``        fab_clk   Out       320           0             183.6            -97.6
``core_rst_n``          core_clk  In        0             0             263.7            138.0
``fab_rst_n``           fab_clk   In        0             0             164.9            82.7
======================= ========= ========= ============= ============= ================ ================

All figures are in ps. The resets ``core_rst_n`` and ``fab_rst_n`` are asynchronous, and their
input delays only give the pins a clock. Each must reach its synchronizer within one period of its
domain and has no hold check. For ``core_rst_n`` that is one ``core_clk`` period of your grade
(709 ps at 1.41 GHz, 625 ps at 1.6 GHz), and for ``fab_rst_n`` 2,857 ps. The crossings between the
clocks inside the block, in both directions, are bounded by one ``core_clk`` period of the grade
(709 ps or 625 ps) and have no hold check.

The sign-off timing runs measured these worst port slacks in functional mode, in ps, as the worst
slack of the endpoints whose worst path starts or ends at those ports in their timing tables at SS
and FF. The ``core_clk`` setup slacks are 84 ps larger at 709 ps, by the difference of the periods,
and the rest are the same in both grades.

=================== =========== ============= =============
Ports               Check       At 709 ps     At 625 ps
=================== =========== ============= =============
Node inputs         Setup, SS   175.9         91.9
Cluster outputs     Setup, SS   147.8         63.8
AHB-Lite inputs     Setup, SS   508.5         508.5
AHB-Lite outputs    Setup, SS   1,179.3       1,179.3
Node inputs         Hold, FF    17.5          17.5
Cluster outputs     Hold, FF    54.6          54.6
AHB-Lite inputs     Hold, FF    22.2          22.2
AHB-Lite outputs    Hold, FF    67.8          67.8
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
``cluster_first``   358.7 to 422.4            204.3 to 236.6            Clock to output
``cluster_valid``   355.6 to 419.4            203.2 to 235.4            Clock to output
``cluster_data[0]`` 385.7 to 456.3            213.8 to 248.8            Clock to output
``hreadyout``       308.3 to 357.6            166.5 to 191.2            Clock to output
``hrdata[0]``       345.6 to 398.8            183.9 to 211.0            Clock to output
``scan_out[0]``     384.9 to 459.4            217.2 to 253.1            Clock to output
``node_sof``        -72.4 setup, 158.4 hold   -60.1 setup, 105.0 hold   Setup and hold
``node_valid``      -71.6 setup, 161.5 hold   -63.1 setup, 110.3 hold   Setup and hold
``node_data[0]``    -49.1 setup, 133.6 hold   -56.1 setup, 107.4 hold   Setup and hold
``hsel``            519.1 setup, -14.6 hold   231.2 setup, 16.7 hold    Setup and hold
``hwdata[0]``       620.4 setup, 76.9 hold    288.0 setup, 52.2 hold    Setup and hold
``scan_in[0]``      -48.5 setup, 143.1 hold   -58.5 setup, 109.6 hold   Setup and hold
=================== ========================= ========================= ================

The models also give ``core_clk`` a minimum period of 615.4 ps at SS and 459.6 ps at FF. Both
grades meet it, the 1.6 GHz grade with 9.6 ps to spare at SS.

The next table compares the worst port slacks in ps at 625 ps, the period that the checks of
``make views`` read. The routed design is timed with the project's constraints less the pin
drivers, the netlist with the views' constraints and parasitics, and the model with the views'
constraints alone. Setup is compared at SS and hold at FF. At 709 ps the setup slacks of the node
inputs and cluster outputs are 84 ps larger, and the others do not change.

=================== =========== ========= ========= =========
Ports               Check       Routed    Netlist   Model
=================== =========== ========= ========= =========
Node inputs         Setup, SS   103.6     103.6     103.6
AHB-Lite inputs     Setup, SS   497.6     497.5     497.5
Cluster outputs     Setup, SS   30.6      22.2      22.1
AHB-Lite outputs    Setup, SS   1,151.0   1,144.3   1,144.0
Node inputs         Hold, FF    17.8      17.7      17.7
AHB-Lite inputs     Hold, FF    22.0      22.0      22.0
Cluster outputs     Hold, FF    37.7      32.4      32.3
AHB-Lite outputs    Hold, FF    58.3      54.3      54.2
=================== =========== ========= ========= =========

The outputs lose up to 8.5 ps at the pins, because the block credits the clock path that the output
register shares with the register that its budget counts from, and a budget at the pin cannot. The
views are thus on the safe side there. These slacks come from the flow's timing of the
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
                ``SLOT_LENGTH`` is 846. A transfer under way is abandoned. While ``fab_rst_n`` is
                low your master must drive IDLE, as AHB-Lite requires, and once the slave is in
                reset ``hreadyout`` is 1 and ``hresp`` 0. The core sees RUN = 0, sends the events
                in flight and goes idle. The weight memories keep their contents.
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

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - Transfer whose address phase is sampled at the second ``fab_clk`` edge after ``fab_rst_n``
       rises, the first that a master released by the same reset can drive
     - Taken, held in wait states until the slave leaves reset, and completed against the reset
       values. It gets ERROR if it needs the core, because ``STATUS`` still reads 0.
   * - Transfer in the first cycle after ``core_rst_n`` rises
     - Completes as usual if it does not need the core, and gets ERROR if it does, because
       ``READY`` still reads 0.
   * - ``node_sof`` in the first cycle after ``core_rst_n`` rises
     - Ignored with its words, and nothing is counted.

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
0      core_clk  1,025    Yes
1      core_clk  1,025    Yes
2      core_clk  1,025    Yes
3      core_clk  1,025    Yes
4      core_clk  1,025    No
5      core_clk  1,025    Yes
6      core_clk  1,025    Yes
7      core_clk  1,025    Yes
8      core_clk  1,025    Yes
9      core_clk  1,025    Yes
10     core_clk  1,025    No
11     core_clk  1,025    Yes
12     core_clk  1,025    Yes
13     core_clk  1,025    Yes
14     core_clk  1,020    Yes
15     fab_clk   464      No
====== ========= ======== ===============

The 15 core chains hold 15,370 flip-flops and lie within 5 flops (0.5%) of each other. They
are longer than in release 1.2, where they held 946 to 962 flops, because the added engine stage
holds 199 flops in each engine and the spare groups add two flops each. The scan flip-flops (SDFH)
have only an inverted output, so each flop passes the inverse of its scan input on. The trace counts
these inversions and any inverter on the links. Chains 0 to 13 hold an odd number of flops and
chains 14 and 15 an even number. The links of chains 4, 10 and 14 pass through an odd number of
inverters, and those of every other chain through an even number. Chains 0 to 3, 5 to 9 and 11 to
14 therefore invert the pattern from ``scan_in`` to ``scan_out``, and your patterns must allow for
that. Chains 4, 10 and 15 do not invert. A full load takes 1,025 shift cycles, the length of chains
0 to 13, or 10.25 us at 100 MHz.

The polarities depend on the layout, so take them from the chains of this release and not of
release 1.2. Hold repair put 596 buffers on links that only scan shift uses (of 1,119 hold buffers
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

The power checks of the whole sign-off runs of both grades simulate
the testbench's workload on the routed netlist at each grade's period and read its activity at the
typical corner (0.7 V). At 1.41 GHz the workload runs at the reset ``SLOT_LENGTH`` of 846, in
423-cycle slots. At 1.6 GHz every bench run writes 800 to ``SLOT_LENGTH`` before RUN, so the
workload has the 400-cycle slots of that grade's schedule. The SRAMs' power is their Liberty power
plus the full-rate power per macro that the specification assumes for IR (4 mW for a weight memory
and 2 mW for the others at 1.41 GHz, scaled by 1.6 / 1.41 at 1.6 GHz). The logic power is the total
less the SRAMs'. Each figure is the mean over the whole run (7.73 us at 709 ps and 7.05 us at
625 ps), in which the weights are loaded before the events are sent back to back. The activity comes
from a simulation without cell delays, so glitch power is left out. The table gives both runs, from
the sign-off runs of release 3.0's working tree.

======================== ============= ============= ============= =============
Grade                    Total (mW)    SRAMs (mW)    Logic (mW)    Clock tree
                                                                   (mW)
======================== ============= ============= ============= =============
1.41 GHz, 423-cycle slot 180.8         156.9         23.87         6.40
1.6 GHz, 400-cycle slot  204.7         177.7         26.97         7.25
======================== ============= ============= ============= =============

The goal for the logic power, spare flops included, is 24.5 mW at 1.41 GHz in 423-cycle slots and
27.9 mW at 1.6 GHz in 400-cycle slots.

The specification limits the static IR drop to 2% per rail. The block and the top share that limit,
because their drops add. The sign-off IR check feeds each rail as an ideal supply over the block's
M9 pins (42 VDD and 43 VSS straps), so it measures the block's own drop, and the rest of the 2% is
left for your grid from the bumps to those pins. The table gives the 1.6 GHz run, the grade that draws more,
with 204.7 mW in all, which is about 292 mA on each rail. At 1.41 GHz, with 180.8 mW, the worst drop
of the two rails was 0.71% (4.94 mV).

===== =========== ================= ================================================== ================
Rail  Limit       Block's drop      Worst point                                        Left for the top
===== =========== ================= ================================================== ================
VDD   2% (14 mV)  0.80% (5.59 mV)   Clock leaf buffer (x 120.2, y 74.8 um)             1.20% (8.4 mV)
VSS   2% (14 mV)  0.80% (5.60 mV)   Node memory of engine 2 (x 46.9, y 19.2 um)        1.20% (8.4 mV)
===== =========== ================= ================================================== ================

These figures are estimates, because the SRAMs have typical views only and draw most of the power.
The 4.54 mW and 2.27 mW per macro that sign-off adds at 1.6 GHz are taken at full rate, so the
share left for your grid is on the safe side. The 1.6 GHz run takes its activity from the
400-cycle workload, so its drop is that of the grade's own schedule.

Spare cells
-----------

The layout carries 108 groups of spare cells for later changes by metal alone, placed by the rules
of release 2.1: 90 after global placement and 18 more after legalization for the cells that had moved
or come later. Each group holds two SDFHx1 scan flops, two each of INVx2, BUFx2, NAND2x1 and
NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1 and MAJx2, and one TIELOx1, all LVT.
The cells are named ``spare_<column>_<row>_<kind><n>``, where the column and row are those of the
group's lower left site. The floorplan document, section *Spare cells*, describes how the groups are
placed.

Every gate input and both flops' D pins are on the group's tie net, and the gate outputs are open.
The flops are clocked by the ungated ``core_clk`` tree (``fab_clk`` for the groups marked so), their
scan enable is ``scan_en``, and they lie in the scan chains like every other flop, so each holds 0
in operation and shifts in scan. A metal-only change may use these cells by rewiring their pins on
M1 to M7: cut a gate input from the tie net and join it to a signal, join a gate output to its new
load, or take a flop's D from the tie net and its QN into the logic while it keeps its clock and
chain. It must not move, add, remove or swap any cell, filler or tap, and must not change a pin. The
listed units keep at least 66 ps of setup at 625 ps at SS (run record *Release 3.0*), so a change of
one or two gates fits there at both grades. A change in the label loop or an engine datapath
is signed off at 1.41 GHz only.

The table gives the groups as the place stage's report after legalization
(``build/flow/reports/spares_legal.txt``) lists them, with the middle of each group.

======================== ====== ======== ======== ========
Group                    Layout x (um)   y (um)   Clock
======================== ====== ======== ======== ========
spare_794_316            wide      46.58    87.89 core_clk
spare_827_378            wide      48.36   104.62 core_clk
spare_1774_369           wide      99.50   102.19 core_clk
spare_2554_363           wide     141.62   100.58 core_clk
spare_464_230            wide      28.75    64.67 core_clk
spare_867_205            wide      50.52    57.91 core_clk
spare_1569_224           wide      88.42    63.05 core_clk
spare_2110_221           wide     117.64    62.23 core_clk
spare_3554_207           wide     195.62    58.45 core_clk
spare_3417_359           wide     188.22    99.50 core_clk
spare_3085_241           wide     170.29    67.64 core_clk
spare_3133_213           wide     172.88    60.08 core_clk
spare_3809_276           wide     209.38    77.08 core_clk
spare_3979_354           wide     218.56    98.14 core_clk
spare_1327_331           wide      75.36    91.94 fab_clk
spare_1526_335           wide      86.10    93.02 fab_clk
spare_1791_271           wide     100.41    75.73 core_clk
spare_1666_308           wide      93.66    85.72 core_clk
spare_2312_285           wide     128.55    79.52 core_clk
spare_2312_296           wide     128.55    82.48 core_clk
spare_150_279            wide      11.80    77.89 core_clk
spare_179_287            wide      13.37    80.06 core_clk
spare_2662_206           wide     147.45    58.19 core_clk
spare_2472_243           wide     137.19    68.17 core_clk
spare_2897_189           wide     160.14    53.59 core_clk
spare_2887_228           wide     159.60    64.12 core_clk
spare_2549_286           wide     141.34    79.78 core_clk
spare_2803_298           wide     155.06    83.03 core_clk
spare_655_45             wide      39.07    14.71 core_clk
spare_1144_43            tall      64.64    14.58 core_clk
spare_1607_43            tall      89.64    14.58 core_clk
spare_2533_43            tall     139.64    14.58 core_clk
spare_2996_43            tall     164.65    14.58 core_clk
spare_3444_45            wide     189.68    14.71 core_clk
spare_3696_43            tall     202.45    14.58 core_clk
spare_203_181            wide      14.66    51.44 core_clk
spare_666_137            wide      39.66    39.55 core_clk
spare_1119_137           wide      64.12    39.55 core_clk
spare_2055_181           wide     114.67    51.44 core_clk
spare_2518_137           wide     139.67    39.55 core_clk
spare_3907_137           wide     214.68    39.55 core_clk
spare_203_373            wide      14.66   103.28 core_clk
spare_1119_415           wide      64.12   114.61 core_clk
spare_2055_373           wide     114.67   103.28 core_clk
spare_2911_415           wide     160.89   114.61 core_clk
spare_655_508            wide      39.07   139.72 core_clk
spare_1144_506           tall      64.64   139.59 core_clk
spare_1592_508           wide      89.67   139.72 core_clk
spare_2738_506           tall     150.71   139.59 core_clk
spare_3490_508           wide     192.16   139.72 core_clk
spare_1807_463           wide     101.28   127.58 core_clk
spare_1289_266           wide      73.31    74.39 core_clk
spare_1583_163           wide      89.18    46.58 core_clk
spare_4181_304           wide     229.47    84.64 core_clk
spare_1388_373           wide      78.65   103.28 core_clk
spare_3709_430           wide     203.99   118.67 core_clk
spare_3363_174           wide     185.30    49.55 core_clk
spare_1613_115           tall      89.96    34.02 core_clk
spare_3202_500           tall     175.77   137.97 core_clk
spare_1260_163           wide      71.74    46.58 core_clk
spare_4035_217           wide     221.59    61.16 core_clk
spare_1415_289           wide      80.11    80.59 core_clk
spare_2797_165           wide     154.74    47.12 core_clk
spare_1865_304           wide     104.41    84.64 core_clk
spare_3091_175           wide     170.61    49.81 core_clk
spare_2670_302           wide     147.88    84.11 core_clk
spare_1455_257           wide      82.27    71.95 core_clk
spare_1658_536           wide      93.23   147.28 core_clk
spare_1256_318           wide      71.52    88.42 fab_clk
spare_2618_248           wide     145.07    69.53 core_clk
spare_2936_306           wide     162.24    85.19 core_clk
spare_4162_408           wide     228.45   112.72 core_clk
spare_1259_370           wide      71.69   102.47 core_clk
spare_2502_212           wide     138.81    59.80 core_clk
spare_2978_77            tall     163.67    23.76 core_clk
spare_3347_280           wide     184.44    78.17 core_clk
spare_2221_269           wide     123.63    75.19 core_clk
spare_2557_320           wide     141.78    88.97 core_clk
spare_1566_364           wide      88.26   100.84 fab_clk
spare_2747_539           tall     151.20   148.50 core_clk
spare_2610_155           wide     144.64    44.41 core_clk
spare_2715_274           wide     150.31    76.55 core_clk
spare_4181_275           wide     229.47    76.81 core_clk
spare_2886_280           wide     159.54    78.17 core_clk
spare_464_339            wide      28.75    94.09 core_clk
spare_3550_121           wide     195.40    35.23 core_clk
spare_1482_388           wide      83.73   107.33 core_clk
spare_2341_251           wide     130.11    70.33 core_clk
spare_1454_316           wide      82.22    87.89 fab_clk
spare_655_425            wide      39.07   117.31 core_clk
spare_2736_421           wide     151.44   116.23 core_clk
spare_655_79             wide      39.07    23.89 core_clk
spare_655_466            wide      39.07   128.38 core_clk
spare_1312_225           wide      74.55    63.31 core_clk
spare_1807_492           wide     101.28   135.41 core_clk
spare_1614_0             tall      90.02     2.97 core_clk
spare_1614_76            tall      90.02    23.49 core_clk
spare_1119_421           wide      64.12   116.23 core_clk
spare_617_352            wide      37.02    97.61 core_clk
spare_4181_338           wide     229.47    93.83 core_clk
spare_3166_259           wide     174.66    72.50 core_clk
spare_2713_418           wide     150.20   115.42 core_clk
spare_1586_404           wide      89.34   111.64 fab_clk
spare_2995_263           wide     165.43    73.58 core_clk
spare_2713_415           wide     150.20   114.61 core_clk
spare_3266_0             wide     180.06     2.56 core_clk
spare_655_99             wide      39.07    29.30 core_clk
spare_2774_218           wide     153.50    61.42 core_clk
======================== ====== ======== ======== ========

The 216 spare flops draw about 0.36 mW of the logic power at 1.41 GHz, an estimate scaled from the
0.30 mW that release 2.1's 180 spare flops drew in its sign-off power run. Every group of this layout is complete, because no change has used a spare
cell yet.

Release 3.0
-----------

Release 2.2 added the edges-dropped flag to the cluster stream by metal alone, on the routed layout
of release 2.1. Release 3.0 takes the flag from the RTL and lays the four-engine block out again on
all layers, with the outline, floorplan and pins of release 2.2, the two rows of engine bands, and
spare groups placed by the rules of release 2.1. Its GDS therefore differs from release 2.2's on
every layer, while the pins of its abstract do not. Release 2.2's change stage, patches, base digest
and sign-off configurations are not in this tree. That release and the ones before it are rebuilt
from their release commits, and the run record *Release 2.2* gives its change as made.

The flag works as in release 2.2. Bit 31 of word 0 of each output slot, on ``cluster_data[31]`` in
the cycle in which ``cluster_first`` is 1, is 1 when the merge unit dropped at least one accepted
edge of that event (more than 384), so that its clusters may be incomplete. The member count takes
bits 29:24, and bit 30 of every word and bit 31 of words 1 to 47 are 0. If your logic reads the
count as bits 31:24, as release 2.1 allowed, mask bit 31 of word 0. The specification gives the
flag in sections "Cluster words" and "Edges-dropped flag", and the interface document in section
"Cluster output".

One change can be seen at the ports. At an odd ``SLOT_LENGTH``, a ``node_sof`` in the last cycle of
a long slot, one cycle early, is now taken as an early re-phase, where release 2.2 counted two sync
errors and sent an empty event in the next slot. The event two slots before the one that this
``node_sof`` starts then leaves one cycle early, and every other event keeps its latency. Both
schedules of the four-engine block use an even ``SLOT_LENGTH``, so this matters only if you write an
odd one. The specification gives the rule in section "Start, slot starts and sync errors".

The sign-off of the 1.6 GHz grade now runs the testbench in that grade's schedule, with
``SLOT_LENGTH`` 800 written before RUN. Its event latency is therefore checked at 1,600 cycles, its
issue cycles at 282, and its power is taken in 400-cycle slots (section `Power and IR drop`_).

The same RTL with two engines is simulated under a sign-off configuration of its own,
``cluster_refiner_two_engine``, at ``SLOT_LENGTH`` 1,269 from reset, with 564 issue cycles an event
and a latency of 2,538 cycles. It has no layout and no views in this release.

Two engines
-----------

Release 3.1 also hands over a two-engine derivative for a system that spreads its events over 18
ASICs. It is the same RTL built with two edge engines and ten SRAM macros, laid out in its own
outline from the same scripts (``make BUILD=two_engine``), and signed off at 1.41 GHz (709 ps) only.
Its ports, port names, clocks, modes, budgets and layers are those of the four-engine block, so
everything above holds for it except the figures in this section. Its views are built into
``build/two_engine/eco/views/`` and committed in ``views/two_engine/`` by
``make BUILD=two_engine views-commit``, with the 1.41 GHz constraints file only.

The die is 181.44 x 120.96 um, with the same 30 x 30 um keep-out at the south-east corner (from
x = 151.44 um, up to y = 30 um). Both engine bands lie along the north edge, and the pins are placed
by side in the spans that the bands leave free. The abstract has the same 187 signal pins, VDD and
VSS, on the same edges and layers.

============ ================================================== ============== =======
Edge         Ports                                              Placed (um)    Layer
============ ================================================== ============== =======
West         ``node_sof``, ``node_valid``, ``node_data``        y 40.0 to 68.8 M4
East         ``cluster_first``, ``cluster_valid``,              y 40.0 to 69.1 M4
             ``cluster_data``
North        ``fab_clk``, ``fab_rst_n``, AHB-Lite ports         x 84.1 to 96.9 M5
South        ``core_clk``, ``core_rst_n``, ``scan_en``,         x 4.0 to 147.4 M5
             ``scan_in``, ``scan_out``
============ ================================================== ============== =======

The block runs the two-engine schedule. ``SLOT_LENGTH`` resets to 1,269, so slots alternate between
634 and 635 cycles (one event every 18 bunch crossings), an event takes 564 issue cycles, and its
first cluster word leaves 2,538 cycles after its first node word. The re-phase rule of section
`Release 3.0`_ applies at this odd length from reset. An engine may be given more than 512 accepted
pairs, and the pairs past its 512th are dropped and counted in ``ENGINE_EDGE_DROPS``. Such an event
always has more than 384 accepted edges, so the edges-dropped flag is set for it too.

The budgets are the specification's, counted from the same kind of register as in the four-engine
block, and its tree is shorter, so the delays at the pins differ. The table gives them, in ps, from
``cluster_refiner_1410.sdc`` of ``views/two_engine/``, beside the worst slacks of each port group at
709 ps, from the timing ECO stage's report at SS with extracted parasitics
(``build/two_engine/eco/reports/eco_units.summary.txt``).

======================= ========= ========= ================ ================ ==============
Ports                   Clock     Direction At pin, SS -max  At pin, FF -min  Setup slack, SS
======================= ========= ========= ================ ================ ==============
``node_*``              core_clk  In        504.8            112.2            198.0
``cluster_*``           core_clk  Out       136.6            -130.5           119.8
AHB-Lite inputs         fab_clk   In        1,579.6          91.8             360.3
AHB-Lite outputs        fab_clk   Out       1,247.8          -104.9           1,102.1
``core_rst_n``          core_clk  In        224.8            112.2
``fab_rst_n``           fab_clk   In        179.6            91.8
======================= ========= ========= ================ ================ ==============

The clock tree is the four-engine block's, built on the two-engine netlist. The table gives the
insertion delays of the routed layout's clock report (``build/two_engine/eco/reports/route.clocks.txt``,
with a BUFx2 on each clock pin), in ps.

========== ====== ========== ========== ========== ========== ====================
Clock      Corner Registers  Min        Mean       Max        SRAM clock pins
========== ====== ========== ========== ========== ========== ====================
core_clk   SS     11,706     220.0      231.7      246.2      228.1 to 247.1
core_clk   FF     11,706     124.2      132.9      143.5      135.1 to 145.8
fab_clk    SS     487        174.6      180.5      186.1
fab_clk    FF     487        100.6      105.1      110.9
========== ====== ========== ========== ========== ========== ====================

The sign-off clock check put the port registers of ``core_clk`` at most 8.5 ps from the mean
arrival (limit 35.45 ps) and those of ``fab_clk`` at most 5.7 ps (limit 142.85 ps), and the largest
clock slew at a register at 43.5 ps at the typical corner.

The power check of the whole sign-off run simulates the main bench's workload on the routed netlist
at 709 ps, in the 634.5-cycle slots of ``SLOT_LENGTH`` 1,269, and reads its activity at the typical
corner. The SRAMs' power is their Liberty power plus the 24 mW that the specification assumes at
full rate for IR (4 mW for each weight memory and 2 mW for each of the others). The IR check feeds
each rail over the block's M9 pins, as for the four-engine block, so the rest of the 2% is left for
your grid. These figures are estimates, because the SRAMs have typical views only.

=========================================== ========== ========== ========== ================ ================
Run                                         Total (mW) SRAMs (mW) Logic (mW) VDD drop         VSS drop
=========================================== ========== ========== ========== ================ ================
First routed layout (tree of bd0a64a)       92.75      78.45      14.30      0.78% (5.47 mV)  0.70% (4.87 mV)
Spare fix layout (record run on 715d5bd)     92.67      78.45      14.22      0.73% (5.09 mV)  0.70% (4.87 mV)
=========================================== ========== ========== ========== ================ ================

The spare groups follow the four-engine block's rules, with the pass after legalization. The layout of
commit 1e482d9 has 89 groups of 17 cells (1,513 cells, 197.2 um2), a worst reach of 22.8 um over every
logic cell and 3.6 to 8.5 um in the listed units (``make BUILD=two_engine check-spares``).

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
file differs, or when a Liberty figure differs by more than 1% or 0.5 ps. It passed in the sign-off
runs of release 3.0, and the five committed files are byte for byte the files in
``build/eco/views/``.

The following were not checked on the views. The GDS is copied from the final stage and not read
back by ``make views``. Its DRC and LVS belong to the sign-off run, as do power and IR drop. The
SRAM models are typical only, so every figure that involves an SRAM is an estimate. The models were
not compared with the sign-off run's own timing, and no flat timing of the block inside the ASIC
was run. The views describe the functional mode only. The abstract has no antenna figures, because
the platform's LEF states no antenna rules. The scan shift simulation (``make scan-sim``) shifted
every chain of this layout with its traced length and polarity, read every flop in its traced place
in 17 passes (random bits, each bit of the flop's index, all zeros) and passed, in the project's own
checks of the sign-off run.
