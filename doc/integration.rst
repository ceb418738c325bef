Cluster refiner integration
===========================

The cluster refiner is handed to the ASIC's top level as a hardened ASAP7 block of
233.28 x 155.52 um. Its south-east corner holds a 30 x 30 um keep-out for the ASIC's PLL and its
filter. This guide describes the views that ``make views`` writes from the routed design and what
your top level must respect to use them. The function is specified in *Cluster refiner
specification*, the ports in *Cluster refiner interface* and the layout in *Cluster refiner
floorplan*.

Views
-----

``make views`` writes the views into ``build/flow/views`` and then reads each of them back. The
timing views of each corner come from a session of their own, with only that corner's libraries
loaded and with a copy of the functional constraints that has no ``set_driving_cell`` line. With
both corners loaded, the FF model would get the SS clock-to-output. With the drivers, the model
would count the driver of the clock pin into every arc.

===================== ========================== ======= ===================================================
View                  File                       Size    Content
===================== ========================== ======= ===================================================
Layout                ``cluster_refiner.gds``    107 MB  GDS of the final stage, with the cells' layouts
                                                         merged. The SRAMs are empty cells, which your GDS
                                                         merge must fill with their own layouts.
Abstract              ``cluster_refiner.lef``    31 kB   Outline, signal pins, supply pins and obstructions
Netlist               ``cluster_refiner.v``      15 MB   Routed netlist without taps and fillers
Timing model, SS      ``cluster_refiner_ss.lib`` 0.5 MB  One cell at 0.63 V and 100 C
Timing model, FF      ``cluster_refiner_ff.lib`` 0.5 MB  One cell at 0.77 V and 0 C
Parasitics, SS and FF ``cluster_refiner_*.spef`` 81 MB   Extraction of the routed wires with the platform's
                                                         rules, for flat timing with the netlist
Constraints           ``cluster_refiner.sdc``    44 kB   Functional mode, with the port budgets given at
                                                         the pins
===================== ========================== ======= ===================================================

The platform has one set of extraction rules, so both SPEF files hold the same resistance and
capacitance. They are written at both corners so that each corner's timing reads its own file.
The models and the constraints cover the functional mode only, in which ``scan_en`` is held at 0.
The scan inputs keep their setup and hold arcs, but ``scan_en`` and ``htrans[0]``, which the
design does not use, have no arcs. The area in the models (22,334.8 um2) is that of the cells and
macros. The LEF gives the outline.

Supply pins
-----------

The block has one supply, VDD and VSS. Both have their pins on M9 as vertical straps over their
whole length, 42 for VDD and 43 for VSS, 1.6 um wide at a pitch of 5.4 um for each net. The straps
over the keep-out's columns start above the keep-out.

===== ============================== ===================== ==================
Net   First strap, x (um)            Pitch (um)            Straps
===== ============================== ===================== ==================
VSS   9.46 to 11.06                  21.6                  11
VDD   12.66 to 14.26                 21.6                  11
===== ============================== ===================== ==================

M9 is the top metal below the pad layer, and the straps stop 2.15 um short of the die edges.
Your grid must therefore feed them from the pad layer through V9, over the straps themselves. The
obstructions leave V9 and the pad layer free.

Pins and keep-out
-----------------

The signal pins lie on M4 on the west and east edges and on M5 on the north and south edges. The
table gives the spans of the pin centres in the routed design.

====== ===== ==================================================== ===========================
Edge   Layer Ports                                                Span (um)
====== ===== ==================================================== ===========================
West   M4    ``node_sof``, ``node_valid``, ``node_data``          y 70.38 to 82.00
East   M4    ``cluster_first``, ``cluster_valid``,                y 99.56 to 131.05
             ``cluster_data``
North  M5    ``fab_clk``, ``fab_rst_n`` and the AHB-Lite ports     x 86.70 to 103.21
South  M5    ``core_clk``, ``core_rst_n``, ``scan_en``,           x 177.42 to 198.92
             ``scan_in``, ``scan_out``
====== ===== ==================================================== ===========================

The keep-out covers x = 203.28 to 233.28 um and y = 0 to 30 um. The abstract has no obstruction
and no pin there, on any layer. No pin lies on the south edge east of x = 201.28 um or on the east
edge below y = 32 um. Everywhere else, M1 to M9 and the implant layers are obstructed over the
whole block, so your router can reach the pins only from outside the outline and cannot route
over the block. The outline in the abstract is the whole rectangle. Place the PLL and its filter
in the keep-out as fixed instances, because a placer that honours the outline would keep them
out.

Clocks
------

The models give each clock pin its clock tree delay, the shortest and the longest latency from
the pin to the block's clock sinks. The table gives them for a clock with no slew at the pin,
together with the mean latency of the registers. All are in ps, counted from the pin with no driver
on it. The block's own reports, which drive every input with a BUFx2, show about 26 ps more on
``core_clk``.

========== ====== ============ ============ ===================== ==================
Clock      Corner Period       Tree, min    Tree, max             Register mean
========== ====== ============ ============ ===================== ==================
core_clk   SS     709          197.2        249.2                 214.8
core_clk   FF     709          118.8        155.8                 132.3
fab_clk    SS     2,857        164.0        182.6                 174.2
fab_clk    FF     2,857        97.9         108.3                 104.1
========== ====== ============ ============ ===================== ==================

The clocks are asynchronous to each other. Balance your tree to each clock pin so that your
registers that exchange data with the block are clocked near the pin's arrival plus the mean
register latency.

Port budgets
------------

The block was closed against budgets that count from the mean clock arrival at its registers. The
constraints in ``cluster_refiner.sdc`` give them at the pins instead, as a delay against the clock
at the clock pin. Each budget takes the clock arrival at the register nearest the mean, as the
block's own timing does. That is the late arrival for a launch and the early one for a capture,
at SS for ``-max`` and at FF for ``-min``. Input delays add the arrival and output delays subtract
it.

=================== ========= ========= ============= ============= ================ ================
Ports               Clock     Direction Budget -max   Budget -min   At pin, SS -max  At pin, FF -min
=================== ========= ========= ============= ============= ================ ================
``node_*``          core_clk  In        280           0             512.8            120.4
``cluster_*``       core_clk  Out       320           0             123.1            -144.3
AHB-Lite inputs     fab_clk   In        1,400         0             1,586.4          96.2
AHB-Lite outputs    fab_clk   Out       1,400         0             1,238.0          -112.0
``scan_in[0:14]``   core_clk  In        280           0             512.8            120.4
``scan_out[0:14]``  core_clk  Out       320           0             123.1            -144.3
``scan_in[15]``     fab_clk   In        280           0             466.4            96.2
``scan_out[15]``    fab_clk   Out       320           0             158.0            -112.0
=================== ========= ========= ============= ============= ================ ================

All figures are in ps. The resets ``core_rst_n`` and ``fab_rst_n`` are asynchronous. Each must
reach its synchronizer within one period of its domain (709 ps and 2,857 ps), and has no hold
check. The crossings between the clocks inside the block are bounded by 709 ps and have no hold
check.

Timing through the models
-------------------------

The table gives a few arcs of the models as your timing sees them with the constraints loaded: a
propagated clock at the pin, a 10 fF load on each output and the constraints' 5% derate. The
clock-to-output arcs carry no derate of their own, so keep a 5% cell delay derate on the block
instance, as the constraints set. The setup and hold arcs already contain the block's derates, so
do not set a check derate on it. Setup and hold are measured against the clock at the pin, so they
are negative where the block's clock tree is longer than its input path.

=================== ========================= ========================= ================
Pin                 SS (ps)                   FF (ps)                   Arc
=================== ========================= ========================= ================
``cluster_first``   324.3 to 391.0            187.0 to 221.0            Clock to output
``cluster_data[0]`` 363.9 to 438.5            205.4 to 241.5            Clock to output
``hreadyout``       304.4 to 357.6            168.2 to 192.9            Clock to output
``hrdata[0]``       390.6 to 448.6            207.3 to 236.4            Clock to output
``scan_out[0]``     385.2 to 447.2            223.5 to 259.9            Clock to output
``node_sof``        38.6 setup, 61.0 hold     -10.9 setup, 57.2 hold    Setup and hold
``node_data[0]``    -37.0 setup, 109.7 hold   -48.5 setup, 90.7 hold    Setup and hold
``hsel``            433.9 setup, 94.6 hold    193.1 setup, 69.2 hold    Setup and hold
``hwdata[0]``       579.9 setup, 100.6 hold   269.4 setup, 69.7 hold    Setup and hold
=================== ========================= ========================= ================

The Liberty file itself gives ``cluster_data[0]`` 417.6 ps at SS before the derate.

The table compares the worst port slacks in ps. The routed design is timed with the project's
constraints, the netlist with the views' constraints and parasitics, and the model with the views'
constraints alone. Setup is compared at SS and hold at FF.

=================== =========== ========= ========= =========
Ports               Check       Routed    Netlist   Model
=================== =========== ========= ========= =========
Node inputs         Setup, SS   128.6     128.6     128.6
AHB-Lite inputs     Setup, SS   440.4     440.4     440.4
Cluster outputs     Setup, SS   118.2     101.3     101.1
AHB-Lite outputs    Setup, SS   1,127.4   1,117.3   1,117.0
Node inputs         Hold, FF    17.7      17.7      17.7
AHB-Lite inputs     Hold, FF    10.8      10.8      10.8
Cluster outputs     Hold, FF    43.6      32.7      32.6
AHB-Lite outputs    Hold, FF    54.4      48.4      48.2
=================== =========== ========= ========= =========

The outputs lose up to 16.9 ps at the pins, because the block credits the clock path that the
output register shares with the register that its budget counts from, and a budget at the pin
cannot. The views are thus on the safe side there.

IR drop
-------

The specification limits the static IR drop to 2% per rail. The block and the top share that
limit, because their drops add. The sign-off's IR check feeds each rail over the block's M9 pins,
so it measures the block's own drop, and the rest of the 2% is left for your grid from the bumps
to those pins. The final sign-off of the routed design measured the drop at the typical corner
(0.7 V) with the workload's activity, at 180.4 mW in all.

===== ======= ====================== ====================
Rail  Limit   Block's drop           Left for the top
===== ======= ====================== ====================
VDD   2%      0.72% (5.0 mV)         1.28%
VSS   2%      0.88% (6.2 mV)         1.12%
===== ======= ====================== ====================

The worst drop lies at the SRAM clock buffers in the north pin channels. The figures are
estimates, because the SRAMs have typical views only. In the sign-off's power the 20 SRAMs draw
156.9 mW, their Liberty power plus the 4 mW or 2 mW per macro that the specification assumes for
IR, so the share left for the top is on the safe side.

Checks
------

``make views`` reads each view back in a fresh session and fails when a check fails.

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

The following were not checked by ``make views``. The GDS is copied from the final stage and not
read back. Its DRC and LVS belong to the sign-off, as do power and IR drop. The SRAM models are
typical only, so every figure that involves an SRAM is an estimate. The models were not compared
with the sign-off's own timing, and no flat timing of the block inside the ASIC was run. The views
describe the functional mode only. The abstract has no antenna figures, because the platform's LEF
states no antenna rules.
