Cluster refiner floorplan
=========================

The cluster refiner is laid out as one flat ASAP7 block with three edge engines. Each engine is a
vertical column that holds its five SRAM macros, with the weight memory at the north end and the
node and edge memories in a row at the south end. The node loader and the pair sequencer sit along
the west edge beside the node input pins, the AHB-Lite slave at the middle of the north edge, and
the merge unit, cluster builder, attribute store and output registers in an east column above the
keep-out. This document derives the outline and the column sizes from the first synthesis with
three engines. The flow scripts ``flow/floorplan.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl`` and
``flow/pdn.tcl`` apply them.

Areas
-----

The table gives the synthesized netlist by unit at the slow corner. Cell areas are Liberty areas
of standard cells. The macros are counted separately by their LEF outlines.

=================== ================ ======== ============== =======
Unit                Instance         Cells    Area (um2)     Flops
=================== ================ ======== ============== =======
Edge engines (3)    ``u_engine[k]``  18,814   2,681.6        2,844
Attribute store     ``u_attributes`` 17,624   2,511.6        4,831
Cluster builder     ``u_builder``    6,226    1,071.2        1,841
Merge unit          ``u_merge``      3,583    512.2          840
Control             ``u_control``    2,656    381.9          676
Pair sequencer      ``u_sequencer``  1,374    187.1          141
Node loader         ``u_loader``     499      71.4           151
Top level                            92       7.3            0
Total                                50,868   7,424.4        11,324
=================== ================ ======== ============== =======

The engines differ slightly after synthesis (6,171, 6,373 and 6,270 cells without their macros).

Every flop is later swapped for its scan twin, which adds 0.0729 um2 per flop (DFFHQNx1 0.2916 um2
against SDFHx1 0.3645 um2), or 825.5 um2 in all. The standard cells therefore take 8,249.9 um2
before placement.

======================== ============== ======= ==========
Macro                    Size (um)      Count   Area (um2)
======================== ============== ======= ==========
``fakeram7_64x256``      33.25 x 46.80  3       4,668.3
``fakeregfile_128x64``   8.36 x 33.60   6       1,685.4
``fakeram7_256x32``      8.36 x 42.00   6       2,106.7
Total                                   15      8,460.4
======================== ============== ======= ==========

Outline
-------

The specification fixes the outline at 64% utilization of the core less the 30 x 30 um keep-out,
counting standard cells and macros. The core therefore needs
(8,249.9 + 8,460.4) / 0.64 + 900 = 27,010 um2.

The die is a 3:2 rectangle, wider than tall, with a margin of 2.16 um between die and core on
every side. Its height is a multiple of 2.16 um, so that the core edges fall on the rows (0.27 um)
and the macro edges on the M4 tracks (0.048 um). A die height of H then gives a core of
(1.5 H - 4.32) x (H - 4.32). The nearest height is 64 x 2.16 um.

============================== ===================== ===================
Figure                         Value                 Note
============================== ===================== ===================
Die                            207.36 x 138.24 um    3:2
Core                           203.04 x 133.92 um    27,191.1 um2
Keep-out                       30 x 30 um            South-east corner
Utilization at synthesis       63.6%                 Core less keep-out
Utilization after placement    65.3%                 Placed cells, taps and macros
============================== ===================== ===================

A die one step smaller (136.08 um tall) would give 65.7%. The placement adds port buffers, repair
buffers and 5,059 tap and end cells. After placement the standard cells take 8,520.3 um2 in 54,130
cells.

Keep-out
--------

The keep-out covers the die from x = 177.36 um to 207.36 um and from y = 0 to 30 um. The rows that
reach into it are shortened to end at its west edge, a placement blockage covers it, and a routing
obstruction on every metal layer from M1 to M9 keeps both signal wires and the power grid out. No
pin lies on the south edge east of x = 175.36 um or on the east edge below y = 32 um.

Engine columns
--------------

The column width follows from the south row. It holds two node memories and two edge memories of
8.36 um each. Every macro has its pins on M4 along one vertical edge and can only be mirrored, so
each pair faces a shared pin channel (the first of the pair mirrored, MY, with its pins to the east,
the second unmirrored, R0, with its pins to the west), and the backs of neighbouring pairs meet
across a gap of 1.08 um. A column of width w thus gives each channel (w - 4 x 8.36 - 2 x 1.08) / 2.
A width of 50.544 um (117 steps of 0.432 um, the common step of the sites and the M5 tracks) gives
channels of 7.47 um. The rows are cut 2 um from every macro edge, so 3.47 um of rows remain in each
channel for the hold buffers that the macro inputs need.

The column height is the core height. The weight memory sits in the north-east corner of its
column with its pins facing west into a strip of 14.7 um, flush with the top of the core, which is
next to the AHB edge from which the weights are loaded. The south row sits flush with the bottom of
the core. Between them a band of 133.92 - 46.80 - 42.00 - 4.0 = 41.1 um stays free, less the 2 um
halos. Each engine needs 963 um2 of cells with its scan flops, against 2,077 um2 of rows in the
middle band and 690 um2 beside the weight memory. The rest of the column takes part of the
attribute store.

============= ================ =============================================
Column        x (um)           Contents
============= ================ =============================================
West band     2.16 to 6.48     Node loader, pair sequencer
Engine 0      6.48 to 57.02    Engine 0 datapath and macros
Engine 1      57.02 to 107.57  Engine 1 datapath and macros, AHB slave north
Engine 2      107.57 to 158.11 Engine 2 datapath and macros
East column   158.11 to 205.20 Merge unit, builder, attribute store, outputs
============= ================ =============================================

The east column is 47.1 um wide, or 5,400 um2 above the keep-out. The merge unit, the builder and
the attribute store need 4,643 um2 with their scan flops, so the attribute store spreads west into
the engine columns, where its eta table lies close to the sequencer.

Pins
----

Pins lie on M4 on the west and east edges and on M5 on the north and south edges.

============ ================================================== ==========================
Edge         Ports                                              Span (um)
============ ================================================== ==========================
West         ``node_sof``, ``node_valid``, ``node_data``        8 to 82.9
East         ``cluster_first``, ``cluster_valid``,              40 to 134.2
             ``cluster_data``
North        ``fab_clk``, ``fab_rst_n``, AHB-Lite ports         51.8 to 155.5
South        ``core_clk``, ``core_rst_n``, ``scan_en``,         4 to 173.4
             ``scan_in``, ``scan_out``
============ ================================================== ==========================

Power grid
----------

=========== ======== ============ ========== =====================================
Layer       Width    Pitch (um)   Direction  Use
=========== ======== ============ ========== =====================================
M1, M2      0.018    Rows         Across     Rails on the cell rows
M5          0.12     10.8         Up         Core straps
M5          0.12     5.4          Up         Macro grid over each SRAM
M6          0.288    10.8         Across     Core straps
M7          0.544    21.6         Up         Core straps
M8          1.6      21.6         Across     Supply only
M9          1.6      21.6         Up         Supply only, block pins
=========== ======== ============ ========== =====================================

Each SRAM gets its own grid of M5 straps, joined by vias to its M4 supply pins and to the core's M6
straps. The vias from M6 to M7 and from M8 to M9 use cut pitches of 0.078 um and 0.114 um, because
the default via arrays break the spacing rules of those cut layers.

Scan
----

After the floorplan every DFFHQNx flop is replaced by the SDFHx flop of the same size and Vt, with
its SE pin on ``scan_en``. Both cells have only an inverted output, so the functional logic keeps its
polarity. After global placement the flops are stitched by location into 16 chains. Chains 0 to 14
share the core_clk flops equally (724 or 719 flops) and chain 15 takes the 469 fab_clk flops. No
chain ends on the first stage of a synchronizer.
