Cluster refiner floorplan
=========================

The cluster refiner is laid out as one flat ASAP7 block with four edge engines and 20 SRAM macros.
Each engine keeps its five macros in one band along a die edge. Engines 0 and 1 lie along the
north edge on either side of a gap that takes the AHB-Lite pins, and engines 2 and 3 lie along the
south edge, west of the keep-out. Between the two rows of bands, the middle of the die holds the
engine datapaths, each against its own band, with the node loader at the west edge beside the node
input pins. The attribute store, the merge unit and the cluster builder fill the east part, and
the output registers sit at the east edge above the keep-out. The scripts ``flow/floorplan.tcl``,
``flow/macros.tcl``, ``flow/pins.tcl`` and ``flow/pdn.tcl`` apply the sizes derived here.

One layout serves both speed grades. It is closed at the 1.6 GHz period of 625 ps and signed off
at 709 ps as well, so that it drops into the place of the 1.41 GHz block. The outline (233.28 x
155.52 um), the keep-out, and every pin with its edge, layer and order stay as they are in release
1.2. The macro placement, the power grid and the clock tree are derived again for 625 ps. Release
3.0 lays the block out again from RTL that carries the edges-dropped flag, with the same outline,
floorplan, pins and scripts, and places its spare groups by the rules of release 2.1. Every
measured figure below was taken at 709 ps, on release 1.2 or on the earlier run that the text
names, and the figures at 625 ps are derived from them.

Areas
-----

The table gives the synthesized netlist by unit at the slow corner, with the 709 ps constraints. The
outline was derived from the netlist of the five-stage engine at the RTL freeze (the run record
*Engine count and outline* names the commit). Release 1.1 gives each attribute store entry a clock
gate of its own (design review DR-21), and its netlist is given beside the freeze netlist. Cell
areas are Liberty areas of standard cells. The macros are counted separately by their LEF outlines.

=================== ================ ========= ========= ============= ======= ===========
Unit                Instance         Cells at  Cells in  Area in 1.1   Flops   Clock gates
                                     freeze    1.1       (um2)         in 1.1  in 1.1
=================== ================ ========= ========= ============= ======= ===========
Edge engines (4)    ``u_engine[k]``  26,696    26,320    4,263.6       6,212   0
Attribute store     ``u_attributes`` 17,472    8,923     1,958.0       5,055   295
Cluster builder     ``u_builder``    5,900     5,312     940.0         1,760   48
Merge unit          ``u_merge``      3,755     3,203     467.0         782     1
Control             ``u_control``    2,600     2,541     379.7         649     10
Pair sequencer      ``u_sequencer``  1,767     1,773     237.4         171     0
Node loader         ``u_loader``     495       493       72.1          156     0
Top level                            25        20        1.4           0       0
Total                                58,710    48,585    8,319.3       14,785  354
=================== ================ ========= ========= ============= ======= ===========

The four engines are one module. At the freeze each had 6,674 cells, 1,076.7 um2 and 1,564 flops,
and in release 1.1 each has 6,580 cells, 1,065.9 um2 and 1,553 flops. The attribute store's 5,055
flops are its 4,800 storage flops, the 31 bits of its bus register and 224 read select copies.

The sizes below are those of the freeze netlist, from which the outline was fixed. Every flop is
later swapped for its scan twin of the same size, which adds 0.0729 um2 per flop (DFFHQNx1
0.2916 um2 against SDFHx1 0.3645 um2), or 1,085.0 um2 in all. The standard cells therefore take
10,137.2 um2 before placement, and one engine takes 1,190.7 um2.

======================== ============== ======= ==========
Macro                    Size (um)      Count   Area (um2)
======================== ============== ======= ==========
``fakeram7_64x256``      33.25 x 46.80  4       6,224.4
``fakeregfile_128x64``   8.36 x 33.60   8       2,247.2
``fakeram7_256x32``      8.36 x 42.00   8       2,809.0
Total                                   20      11,280.5
======================== ============== ======= ==========

Outline
-------

The specification fixes the outline at 64% utilization of the core less the 30 x 30 um keep-out,
counting standard cells and macros. The core therefore needs
(10,137.2 + 11,280.5) / 0.64 + 900 = 34,365 um2.

The die is a 3:2 rectangle, wider than tall, with a margin of 2.16 um between die and core on
every side. Its height is a multiple of 2.16 um, so that the core edges fall on the rows (0.27 um)
and on the M4 tracks (0.048 um). A die height of H then gives a core of (1.5 H - 4.32) x (H - 4.32).
The table lists the heights around the target. The die of 72 x 2.16 um comes nearest 64%.

=================== ===================== ================ =============
Die height (um)     Die (um)              Core (um2)       Utilization
=================== ===================== ================ =============
153.36              230.04 x 153.36       33,641.3         65.4%
155.52              233.28 x 155.52       34,618.8         63.5%
157.68              236.52 x 157.68       35,610.2         61.7%
=================== ===================== ================ =============

============================== ===================== ===========================
Figure                         Value                 Note
============================== ===================== ===========================
Die                            233.28 x 155.52 um    3:2
Core                           228.96 x 151.20 um    34,618.8 um2
Keep-out                       30 x 30 um            South-east corner
Utilization at synthesis       63.5%                 Core less keep-out
Utilization after placement    64.4%                 Placed cells and macros
============================== ===================== ===========================

The placement adds port buffers, tie cells and repair buffers (62,398 cells and 10,445.1 um2 in
all) and 5,537 tap and end cells, which bring the utilization to 64.9%.

The 1.6 GHz grade keeps this outline. Its engine has one more stage. The plan estimated it at 181
bits in each engine, or 724 scan flops and 264 um2 over four engines. In synthesis each engine has
1,752 flops against 1,553 before, so the stage holds 199 bits in each engine, or 796 scan flops and
290 um2 over four engines. The sign-off goal for the grade allows at most 11,000 um2 of standard
cells, which leaves 989.7 um2 above the 10,010.3 um2 of release 1.2. The plan judged that at most
two added stages fit there with their clock and hold buffers. Three stages would take 792 um2 of
flops by the plan's estimate and 870 um2 as built, which leaves 198 um2 or 119 um2 for those
buffers. At the goal the cells and macros fill (11,000 + 11,280.5) / (34,618.8 - 900) = 66.1% of
the core less the keep-out.

Keep-out
--------

The keep-out covers the die from x = 203.28 um to 233.28 um and from y = 0 to 30 um. The rows that
reach into it are shortened to end at its west edge, a placement blockage covers it, and a routing
obstruction on every metal layer from M1 to M9 keeps both signal wires and the power grid out. No
pin lies on the south edge east of x = 201.28 um or on the east edge below y = 32 um.

Engine bands
------------

The bands below are those of release 1.2 at 709 ps. Their widths and heights depend only on the
macros and the outline, so the arithmetic holds at 625 ps, where the macro placement is derived
again.

Four weight memories of 46.8 um cannot stand in one column of a 151.2 um core, and four engine
columns of about 50 um with a south row of small memories leave no room east of them. The engines
therefore form two rows of two bands, one row along the north edge and one along the south edge.

Every macro has its pins on M4 along one vertical edge and can only be mirrored, so each pin edge
faces a channel, and backs meet backs across a gap of 1.08 um. A band holds the weight memory, the
two node memories and the two edge memories side by side, with two back gaps and two channels of
7.344 um (17 steps of 0.432 um, the common step of the sites and the M5 tracks). A band is thus
33.25 + 4 x 8.36 + 2 x 1.08 + 2 x 7.344 = 83.538 um wide. The rows are cut 2 um from every macro
edge, so 3.344 um of rows remain in each channel for the hold buffers that the macro inputs need.

Engines 0 and 2 face east. Their weight memory and node memory i share the first channel, node
memory j and edge memory 0 the second, and edge memory 1 opens east into the next gap. Engines 1
and 3 are the mirror image. Their weight memory opens west, into the AHB gap or into the channel
between the south bands, so that it faces the weight memory of its row neighbour across that gap.
Their node memories share one channel and their edge memories another. The datapaths of engines 1
and 3 are placed toward the middle of the die, so this puts their weight pins next to them.

Each macro turns one end toward the middle of the die, which is the end whose pins the datapath
needs first. For the weight and node memories these are the read pins, because their read data go
straight into the first engine stage. For the edge memories these are the write pins, because
their enables come late from the sign of the layer-2 sum, while their read data reach the merge
unit with more than 200 ps in hand. A macro whose chosen end lies at its top is flipped (MX or
R180). A flipped macro sits 0.024 um above the row grid, so that its M4 pins lie on the M4 tracks.

============= ============= ========== ============================== ==========================
Row           Band          Facing     x (um)                         Orientation
============= ============= ========== ============================== ==========================
North         Engine 0      East       2.16 to 85.69                  MY R0 MY MX R180
North         AHB gap                  85.69 to 104.98
North         Engine 1      West       104.98 to 188.50               R0 MY R0 R180 MX
North         North-east               188.50 to 231.12
South         Engine 2      East       2.16 to 85.69                  R180 MX R180 R0 MY
South         Channel                  85.69 to 92.88
South         Engine 3      West       92.88 to 176.41                MX R180 MX MY R0
South         South-east               176.41 to 203.28
============= ============= ========== ============================== ==========================

The orientations are listed in band order: weights, node i, node j, edge 0 and edge 1. The north
macros are flush with the top of the core within one step of 2.16 um, and the south macros are
flush with its bottom. The middle of the die thus runs from y = 48.98 um to 105.84 um, or 56.9 um.

The AHB gap is 19.29 um wide (85.69 to 104.98 um). Engine 1 starts 45 steps of 0.432 um
(19.44 um) after the derived end of band 0, and snapping each macro to the nearest step narrows
the gap between the placed macros by 0.15 um. The gap takes the 88 AHB-Lite, clock and reset pins
and the wires from them down to the control unit, and it is the pin channel of edge memory 1 of
engine 0 and of the weight memory of engine 1.

Regions
-------

The table gives the rows of each region and the cell area that placement put there at 709 ps.
The channels include the pockets beside the shorter node and edge memories.

==================== =============================== =========== =========== =======================================
Region               Span (um)                       Rows (um2)  Cells (um2) Main units
==================== =============================== =========== =========== =======================================
Middle               y 48.98 to 105.84               12,730      8,060       Engine datapaths, attribute store,
                                                                             control, sequencer, loader, merge unit
North-east           x from 188.50, y from 105.84    1,842       713         Cluster builder, output registers
South-east           x from 176.41, y to 48.98       1,815       492         Attribute store
AHB gap              x 85.69 to 104.98               691         378         Engine 1
Channels                                             2,453       963         Engines, hold buffers
Total                                                19,531      10,607
==================== =============================== =========== =========== =======================================

Each engine datapath (1,205 um2 placed) lies under its own band, between the band's weight pins
and its node channel. The AHB slave of the control unit lies under the AHB gap. The core side of
the control unit and the pair sequencer lie near the middle of the die, where the issue buses and
the configuration wires to the four engines are shortest. The attribute store
takes the east half of the middle, between the sequencer, which reads its eta table, and the
builder, which reads its S3 buffer. The channels hold 39% of their rows in cells, so no placement
blockage is needed at their mouths.

Buses
-----

=========================== ========== =================================================================
Bus                         Bits       Route
=========================== ========== =================================================================
Node write                  36         From the loader at the west edge along the middle, into the
                                       node channels of all eight node memories
Issue                       77         From the sequencer near the middle to the weight and node address
                                       pins of each band
Edge read                   4 x 41     From the edge channels of each band to the merge unit in the
                                       east part of the middle
Weight write and read-back  256 + 1024 From the control unit under the AHB gap to the four weight
                                       channels, on fab_clk held data
Attributes                  1,056      From the attribute store to the builder in the north-east
Eta table                   288        From the attribute store to the sequencer
=========================== ========== =================================================================

Pins
----

Pins lie on M4 on the west and east edges and on M5 on the north and south edges. Each group is
held to the span between the bands that its logic faces. The placed positions are those of release
1.2, and the 625 ps layout keeps them.

============ ================================================== =========================== ==============
Edge         Ports                                              Allowed span (um)           Placed (um)
============ ================================================== =========================== ==============
West         ``node_sof``, ``node_valid``, ``node_data``        y 50.98 to 103.84           75.2 to 80.8
East         ``cluster_first``, ``cluster_valid``,              y 40 to 151.52              40.0 to 102.0
             ``cluster_data``
North        ``fab_clk``, ``fab_rst_n``, AHB-Lite ports         x 86.69 to 103.98           86.7 to 103.2
South        ``core_clk``, ``core_rst_n``, ``scan_en``,         x 177.41 to 199.28          177.4 to 199.2
             ``scan_in``, ``scan_out``
============ ================================================== =========================== ==============

Spare cells
-----------

From release 2.1 on, the layout places groups of spare cells across the logic, so that a later
release can change the function by metal alone. Such a change keeps every cell, filler, tap and pin
where it is, with the same master, and may change only wires and vias on M1 to M7. It cannot resize
a cell or change its Vt, so every spare is an LVT cell from the start. A group holds 17 cells with
2.216 um2 of cell area:

=================================== ========== ===============================================
Cell                                Count      Use
=================================== ========== ===============================================
``INVx2``                           2          Inversion, buffering
``BUFx2``                           2          Buffering, hold delay in series
``NAND2x1``, ``NOR2x1``             2 each     Any two-input function
``AOI21x1``, ``OAI21x1``            1 each     Muxing and enable terms
``AOI22x1``, ``OAI22x1``            1 each     Muxing and enable terms
``XOR2x1``                          1          Compare bits
``MAJx2``                           1          Count bits
``SDFHx1``                          2          New state
``TIELOx1``                         1          Ties the group's inputs low
=================================== ========== ===============================================

The cells of a group abut in three rows, the flops in the bottom row, at most 3.078 um long. In
the channels between macros the rows are 58 sites (3.132 um) long with their end caps, too short
for that, and the same cells stand in six rows of 26 sites (1.404 um). The script
``flow/spares.tcl`` places the groups, and ``flow/units.tcl`` divides the logic into units for it.

The netlist is flat, but synthesis keeps each cell's module in its name (``u_merge/_4931_``), and
only registers tell the parts of a module apart. A unit takes the registers that match its patterns
and no pattern of an earlier unit in the table. It then takes the logic in the fan-in of those
registers that no earlier unit took, through cells of its own module or of the top level, up to
registers, macros and ports. Scan and clock pins end the walk, and so do the cells that a port
drives, which belong to the port's budget. The placed-design check also leaves out the cells that a
port drives through buffers, such as a port buffer that the ECO stage puts in front of another. The rest of a module's logic
goes to the module's last unit in the table. The label table comes before the merge unit, so that
the merge unit holds only the logic outside the label loop.

A unit's region is made of the 5 um bins, counted from the die origin, in which the unit has more
cells than any other unit, and at least four. The listed units are those in which a functional
change is likeliest, and they get a shorter reach and a setup margin, as described below. The
register counts are those of the place stage's report ``build/flow/reports/place.units.txt`` for
the layout of release 3.0.

==================== ================================================= ========== =========
Unit                 Registers                                         Count      Listed
==================== ================================================= ========== =========
``slot_timer``       ``u_loader/u_timer.*``                            77         Yes
``loader``           ``u_loader/*``                                    103
``label_table``      ``u_merge/g_label*``                              450
``merge``            ``u_merge/*``                                     333        Yes
``sequencer``        ``u_sequencer/*``                                 171        Yes
``ahb_slave``        ``u_control/u_slave.*``                           449        Yes
``control_core``     ``u_control/*``                                   210        Yes
``builder_data``     ``g_buffer``, ``cluster_data`` and the ``quad_``  1,721
                     and ``part_`` energy, count and seed registers
                     of ``u_builder``
``builder_control``  ``u_builder/*``                                   87         Yes
``attributes``       ``u_attributes/*``                                5,350
``engine_0``         ``g_engine[0].u_engine/*``                        1,755
``engine_1``         ``g_engine[1].u_engine/*``                        1,755
``engine_2``         ``g_engine[2].u_engine/*``                        1,755
``engine_3``         ``g_engine[3].u_engine/*``                        1,755
==================== ================================================= ========== =========

The reach of a cell is the Manhattan distance, as a wire is routed, from the middle of the cell to
the middle of the nearest complete group. Every logic cell must lie within 25 um of a group. A cell
of a listed unit that lies in its unit's region must lie within 10 um, because the wire of a change
there adds delay against the setup room described below.

The groups are placed after global placement, in three steps:

#. Every unit's region gets two groups inside it. Its cells are split in two halves along the
   region's longer side, and a group goes to the median of each half.
#. A grid of 25 um pitch is laid over the core, and a group goes to every grid point that has no
   group within one pitch.
#. A group goes near the cell farthest beyond its reach, shifted toward the other cells out of
   reach near it, such as the cells in the channels between macros. This is repeated until every
   cell is in reach or has no free place near it.

The third step aims at 23 um, and at 9 um for the cells of a listed unit in its region, to leave
room for the moves of legalization. Each group takes the nearest free place within 12 um of its
point (12.5 um on the grid), in the three-row layout if one fits and in the six-row layout
otherwise. A free place is clear of fixed cells, of the macros and the halos that cut their rows,
and of the keep-out. The groups are then fixed, before scan stitching, the timing repair and
legalization.

From release 3.0 on, the third step runs once more after legalization, on every logic cell as now
placed, the port buffers and the repair buffers included, and adds groups for reach only. Besides
the regions, it gives the 9 um aim to the cells of a listed unit in any bin where that unit has at
least four cells and half as many as the bin's owner, and to every SRAM input that a listed unit
drives and its driver. Hold repair after the clock tree puts that unit's buffers there, which can
make such a bin the unit's. The flops of these groups go into the chain in front of the nearest
chained flop of their clock and take their scan enable from the nearest group of the first pass,
and the cells that they cover are legalized again. On release 3.0's RTL the first pass alone left
port buffers on the south edge and sequencer and builder cells beyond reach on the routed layout.

One ``TIELOx1`` in each group ties 33 pins low, which are every input of the group's gates and the
D pins of both flops. The gate outputs are left open. The gates, the tie cell and the tie net are
``dont_touch``, so that repair neither uses nor removes them. The flops are not, because a
``dont_touch`` flop stops the clock tree builder, and the ECO stage leaves their Vt alone by name.

The spare flops are clocked scan flops that hold 0. Before the clock tree is built, the clock pin
of each goes on the ungated root net of ``core_clk``, or of ``fab_clk`` for the groups in or
nearest the AHB slave, and the tree then reaches it like any other register. Note that a flop with
a tied clock would be an unclocked register to the timing checks. D is tied low, SE is on
``scan_en``, and the flops are stitched into the chains of their clock like every other flop.

Every spare cell is named ``spare_<column>_<row>_<kind><n>``. The column and row are the site
column and the row index of the group's lower left corner, counted from the lower left corner of
the core. The kind is one of ``inv``, ``buf``, ``nand``, ``nor``, ``aoi21``, ``oai21``, ``aoi22``,
``oai22``, ``xor``, ``maj``, ``flop`` and ``tie``, and n is a single digit (``spare_545_336_nand1``,
for example). Scripts and checks find the spares by this name.

A gate added at the end of an existing path, with its wire, costs about 40 ps at SS for an LVT gate
10 um away. The registers of the listed units therefore get 45 ps more setup uncertainty on their
clock pins, in the repair sessions of the place, clock tree, route and ECO stages only. With the
repair's own setup margin of 5 ps to 15 ps, repair then aims at 50 ps to 60 ps of slack there, so
that at least 50 ps remain at 625 ps at SS. Sign-off and the unit reports (``*.units.txt``) read
the constraints without the added uncertainty. The other timing reports of these stages are
written before it is taken back, so their slack at the listed units' registers is 45 ps lower. The
Vt pass of the ECO stage leaves the cells of the listed units and every spare alone. Where a listed
unit does not reach 50 ps, its worst slack at 625 ps is the room that a metal-only change has
there.

The label loop and the engine datapaths take no spare gate at 625 ps. A change there is signed off
at 1.41 GHz, and the 1.6 GHz grade is then closed again in a new base release.

A later change connects spares by wires and vias on M1 to M7 and nothing else. You must not move,
add, remove or swap any cell, filler or tap, including the spares, and you must not change any pin.
A gate input taken into the change is cut from the tie net, and the output of a gate that the
change uses drives its new load. The placed-design check of the spares (``make check-spares``)
holds the placed or routed design to the group mix, two groups in every unit's region, the reach,
the ties, the open outputs and the connections of the spare flops.

After a change, you give the check the list of used spares in ``SPARES_USED``. The check then
requires every listed cell to be in use, at most two flops and 20 gates in all, and every other
spare on its ties with an open output as before. A group that gave cells is no longer complete, so
the check reports the reach after the change in one table beside the reach with every group
complete, overall and in the listed units, and does not hold it to the limits.

The run record *Release 3.0* gives the groups, cells, area, reach and chain lengths of the release
layout as built, and the setup room of each listed unit. The integration notes list the groups.

Power grid
----------

The grid is sized for the power that sign-off counts at the typical corner, 180.4 mW at 0.7 V, or
258 mA on each rail, at 709 ps. The 20 SRAMs draw 156.9 mW of it, which is their Liberty power
plus the 4 mW or 2 mW per macro that the specification gives for IR analysis. The standard cells
draw the other 23.5 mW. The specification allows a static drop of 2% per rail (14 mV), and the
grid is designed for 1.5% (10.5 mV).

At 625 ps every load draws more. The Liberty power of the SRAMs and the power of the cells rise
with the clock by 1.6 / 1.41 = 1.135, and the sign-off configuration of the 1.6 GHz grade scales
the macros' full-rate power by the same factor, to 4.54 mW per weight memory and 2.27 mW per
other macro. The grid scales its own 23.5 mW of cells by the clock to 26.7 mW, and allows 10% more
for the added stage and faster cells, or 29.3 mW. The SRAMs then draw 108.9 x 1.135 + 54.5 =
178.1 mW, and the block 207.4 mW in all, or 296 mA on each rail. The logic power goal of the grade
(27.9 mW) is scaled in the same way from the 22.32 mW of release 1.2. It bounds the sign-off
figure, not the grid's load, and from release 3.0 on it holds in the grade's 400-cycle slots.

Sign-off takes the power, and the drop at that power, from the main bench's workload, simulated on
the final netlist at the grade's period. At 1.41 GHz that workload runs at the reset value of
``SLOT_LENGTH``, with 423-cycle slots. From release 3.0 on, the 1.6 GHz runs write 800 before RUN,
so the workload has the grade's 400-cycle slots, and the power that follows the events rises by up
to 423 / 400 = 1.0575 against the 423-cycle load above. Applied to all but the macros' full-rate
figures, the factor gives at most (123.6 + 29.3) x 1.0575 + 54.5 = 216.2 mW, or 309 mA on each
rail. The grid was designed for the 207.4 mW above, and the estimate below checks it against this
load.

Sign-off feeds each rail over its block pins on M9. Every M9 strap is a pin over its whole length,
so M9 is an ideal supply, and the drop builds up from M8 down to the cells' rails and the SRAMs'
M4 supply pins. The loads differ in current density by a factor of 30, as the table shows.

======================== ========== =========== ================ ============ ================
Load                     Power at   Area (um2)  Density at       Power at     Density at
                         709 ps                 709 ps           625 ps       625 ps
                         (mW)                   (mA/um2)         (mW)         (mA/um2)
======================== ========== =========== ================ ============ ================
``fakeregfile_128x64``   9.72       281         0.049            11.03        0.056
``fakeram7_256x32``      5.92       351         0.024            6.72         0.027
``fakeram7_64x256``      7.94       1,556       0.007            9.01         0.008
Busiest cell window      0.14       117         0.0017           0.18         0.0021
======================== ========== =========== ================ ============ ================

The cell window is 10.8 um square. A strap of width w on a metal of sheet resistance R that feeds a
strip P wide, from feeds F apart on the layer above, drops J P F\ :sup:`2` R / 8w at its middle for
a current density J. Sign-off takes 0.463 ohm per square on M5, 0.38 on M6 and 0.401 on M7 to M9.
The register file is therefore the load that sets the pitches over the macros, and the table gives
each layer's share of its drop by that rule at 709 ps. Every drop scales with the current, so at
625 ps each share is about 1.135 times as large.

=========== ======== ============ ========== ================================ ===============
Layer       Width    Pitch (um)   Direction  Use                              Drop (mV)
=========== ======== ============ ========== ================================ ===============
M1, M2      0.018    Rows         Across     Rails on the cell rows
M5          0.12     5.4          Up         Core straps
M6          0.288    10.8         Across     Core straps
M7          0.544    10.8         Up         Core straps
M5          0.312    1.728        Up         Over the register files and      1.2
                                             edge memories
M5          0.312    3.456        Up         Over the weight memories
M6          0.288    8.64         Across     Over every SRAM                  1.3
M7          0.544    4.32         Up         Over every SRAM                  0.6
M8          1.6      5.4          Across     Supply only                      0.2
M9          1.6      5.4          Up         Supply only, block pins          0
=========== ======== ============ ========== ================================ ===============

Sign-off draws each macro's current from the middle of its M4 supply pins, which are 0.096 um
strips every 0.768 um across the macro. Over a register file each strip carries 0.32 mA, and the
nearest M5 strap of its net lies 0.43 um from the middle, which adds about 0.9 mV. With the vias
the register file's drop comes to about 5 mV. The weight memory draws a seventh of that density, so
it gets half as many M5 pairs. The M5 and M7 pairs over a macro are centered on it and end at least
1 um and 0.67 um from its sides, so mirrored copies get the same straps and the pin column stays
clear. M6 over the macros is the only horizontal layer there for signals, and at a pitch of 4.32 um
the global route overflowed at the band ends, so it stands at 8.64 um.

The cells' share of the current is small, but it reaches M5 over the thin rails and through the
stacked vias from M2. At the old pitches (M5 10.8 um, M7 21.6 um) the middle of the die dropped 6
to 8 mV, most of it along the M6 straps between M7 straps. The M5 and M7 pitches were halved for
that, so the core pairs now take about 7% of the M5 tracks and 15% of the M7 tracks. M8 and M9
carry no signals, so their straps stand 1.1 um apart, the widest spacing rule of the two layers.

The rows in the pin channels are 3.34 um wide and hold the root buffers of the SRAM clocks, about
0.07 mA each. A regular pitch leaves some of these rows fed from one end only, so ``flow/pdn.tcl``
finds the channels from the placed macros and adds a pair of M5 and of M7 straps down the middle
of each, and 2.4 um off each macro side that faces a wider space, unless a regular pair runs
within reach.

The core straps stop 1 um from each macro, inside the 2 um of cut rows, because a flipped macro
sits off the row grid and the first row beyond it would otherwise reach no strap. The vias from M6
to M7 and from M8 to M9 use cut pitches of 0.078 um and 0.114 um, because the default via arrays
break the spacing rules of those cut layers. No supply shape enters the keep-out.

In the run that fixed the grid, sign-off measured a drop of 0.72% (5.0 mV) on VDD and 0.88% (6.2 mV)
on VSS, both at root buffers of the SRAM clocks in the north pin channels. The register files drop
4.9 mV, as derived above, and the cells in the middle of the die 2 to 5 mV. The run record *Power
grid* gives the runs. Release 1.2 at 709 ps drops 0.88% at most, on VSS.

Scaled by 1.135 for the SRAMs and by up to 1.25 for the cells, the same grid drops about 1.0% to
1.1% on VSS at 625 ps and the register files about 5.6 mV. In the 400-cycle schedule the drop is at
most 1.0575 times that, about 1.2% and 5.9 mV. These are estimates from the 709 ps run, within the
grid's design figure of 1.5% and the limit of 2%. The grid derived for the 625 ps layout is measured
by the sign-off run of the 1.6 GHz configuration, on the main bench's workload in 400-cycle slots.

Scan
----

After the floorplan every DFFHQNx flop is replaced by the SDFHx flop of the same size and Vt, with
its SE pin on ``scan_en``. Both cells have only an inverted output, so the functional logic keeps
its polarity. After global placement the flops are stitched by location into 16 chains. In the
five-stage netlist at the freeze, chains 0 to 14 share the 14,414 core_clk flops equally (961 flops,
the last 960) and chain 15 takes the 469 fab_clk flops. The 796 flops of the added engine stage
lengthen the core chains by about 53 flops each. No chain ends on the first stage of a synchronizer.
Two engines
-----------

The two-engine derivative is laid out from the same RTL, built with the define
``CLUSTER_REFINER_ENGINES`` at 2, and from the same scripts. Its own settings lie in
``flow/settings/two_engine.tcl``, and ``make BUILD=two_engine`` builds it in a folder of its own.
It has two engine bands and ten macros, the same pins, clocks, modes and budgets, and it is closed
and signed off at 709 ps only.

Its outline is derived as the four-engine outline was, from the synthesized netlist at 709 ps of
the frozen RTL (release 3.0). The synthesis gives 34,228 cells, of which 10 are macros, and
6,123.8 um2 of standard cells by their Liberty areas.

=================== ======== ============ ======= ===========
Unit                Cells    Area (um2)   Flops   Clock gates
=================== ======== ============ ======= ===========
Edge engines (2)    13,242   2,236.3      3,510   0
Attribute store     8,923    1,958.7      5,055   295
Cluster builder     5,258    936.7        1,760   48
Merge unit          2,842    415.0        693     1
Control             2,429    366.2        703     10
Pair sequencer      961      131.4        109     0
Node loader         535      77.3         161     0
Top level           28       2.3          1       0
Total               34,218   6,123.8      11,992  354
=================== ======== ============ ======= ===========

The scan swap adds 0.0729 um2 to each of the 11,992 flops, or 874.2 um2, so the standard cells take
6,998.0 um2 before placement. The ten macros take 5,640.3 um2 by their LEF outlines (two weight
memories of 1,556.1 um2, four node memories of 280.9 um2 and four edge memories of 351.1 um2). At
64% of the core less the keep-out, the core needs (6,998.0 + 5,640.3) / 0.64 + 900 = 20,647 um2.
With the same 2.16 um margins and a die height on the 2.16 um grid, the heights around that give:

=================== ===================== ================ =============
Die height (um)     Die (um)              Core (um2)       Utilization
=================== ===================== ================ =============
118.80              178.20 x 118.80       19,905.8         66.5%
120.96              181.44 x 120.96       20,659.3         64.0%
123.12              184.68 x 123.12       21,426.8         61.6%
=================== ===================== ================ =============

The die of 56 x 2.16 um comes nearest 64%, so the derivative's die is 181.44 x 120.96 um
(21,947.0 um2) with a core of 177.12 x 116.64 um. The keep-out is the same 30 x 30 um at the
south-east corner, from x = 151.44 um and up to y = 30 um.

Both bands lie along the north edge, flush with the top of the core, engine 0 at the west. Each is
the four-engine band with channels of 6.048 um (14 steps of 0.432 um) in place of 7.344 um, so it is
33.25 + 4 x 8.36 + 2 x 1.08 + 2 x 6.048 = 80.946 um wide. Two bands leave 177.12 - 161.892 =
15.228 um of the core width, and the AHB gap takes that width down to the placement grid, 35 steps
or 15.12 um. Engine 1's band then ends 0.108 um inside the core's east edge. With each macro
snapped to the nearest step, the gap between the placed macros runs from x = 83.10 um to 98.06 um
(14.97 um, against 19.29 um in the four-engine block). The channels keep 2.048 um of rows each
beside the 2 um cuts at the macro edges.

============= ============= ========== ============================== ==========================
Row           Band          Facing     x (um)                         Orientation
============= ============= ========== ============================== ==========================
North         Engine 0      East       2.16 to 83.10                  MY R0 MY MX R180
North         AHB gap                  83.10 to 98.06
North         Engine 1      West       98.06 to 179.00                R0 MY R0 R180 MX
============= ============= ========== ============================== ==========================

The bands reach down to y = 71.28 um (the weight memories) and 75.62 um (the edge memories), so
the logic has the whole width of the core south of them, about 69 um tall. No macro lies in the
south, and the keep-out crowds only the cluster builder. Placement puts each engine's datapath under
its weight memory, engine 0 in the west and engine 1 under the AHB gap and the west end of its band,
the control unit between engine 0's node memories and the gap, the merge unit and cluster builder
in the east, and the attribute store across the south, between the sequencer and the builder. The
floorplan gives no region to any unit.

The pins keep their names, sides and layers, and are placed by side in the spans that the bands
leave free, since the four-engine positions lie outside this die.

============ ================================================== =========================== ==============
Edge         Ports                                              Allowed span (um)           Placed (um)
============ ================================================== =========================== ==============
West         ``node_sof``, ``node_valid``, ``node_data``        y 4.16 to 69.28             40.0 to 68.8
East         ``cluster_first``, ``cluster_valid``,              y 40 to 69.28               40.0 to 69.1
             ``cluster_data``
North        ``fab_clk``, ``fab_rst_n``, AHB-Lite ports         x 84.10 to 97.06            84.1 to 96.9
South        ``core_clk``, ``core_rst_n``, ``scan_en``,         x 3.16 to 147.44            4.0 to 147.4
             ``scan_in``, ``scan_out``
============ ================================================== =========================== ==============

The power grid, clock tree, 16 scan chains, spare groups and timing ECO are those of the four-engine
block, found by query on the two-engine netlist. The grid adds its straps beside the north bands'
channels only.
