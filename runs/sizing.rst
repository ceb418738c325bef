Engine count and outline
========================

The engine count is the sizing parameter of the cluster refiner (two to four engines). It was set
from the first synthesis with three engines to the count whose placed cells come nearest 80,000,
and the outline was then sized from the synthesis of that count. This record gives the cell counts
by unit, the decision and the outline. The runs made for it are synthesis, floorplan and
timing-driven placement at the slow corner, made with ``make place`` from a clean export of the
commits named.

Three engines
-------------

The decision was taken on a first layout with 50,470 synthesized and 53,731 placed cells. Its
loader and slot timer were edits between commits 980b281 and ef2f782, so the table repeats the
synthesis at commit 980b281 itself, which gives 50,848 cells.

=================== ======== ============== =======
Unit                Cells    Area (um2)     Flops
=================== ======== ============== =======
Edge engines (3)    19,029   2,703.3        2,844
Attribute store     17,606   2,505.6        4,831
Cluster builder     6,033    1,052.8        1,916
Merge unit          3,561    511.7          840
Control             2,660    382.6          676
Pair sequencer      1,410    189.1          141
Node loader         499      71.4           151
Top level           35       2.5            0
Macros              15
Total               50,848   7,419.1        11,399
=================== ======== ============== =======

The three engines have 6,337, 6,274 and 6,418 cells, because synthesis optimized each instance
apart. Placed in the three-engine floorplan of that commit (207.36 x 138.24 um), the design has
54,128 standard cells.

Decision
--------

The same commit with four engines, placed in the first floorplan of four engine bands, gives
57,811 synthesized and 62,176 placed cells. One engine thus adds 8,048 placed cells, and two
engines would give about 46,100. Two engines were not run.

========= ================= ============= ======================
Engines   Synthesized       Placed        Distance from 80,000
========= ================= ============= ======================
2                           about 46,100  about 33,900
3         50,848            54,128        25,872
4         57,811            62,176        17,824
========= ================= ============= ======================

Four engines come nearest 80,000, and four is the top of the accepted range, so the design has
four engines. The top's default and the Makefile's ``NUM_ENGINES`` are 4. Four engines need 20
macros and a floorplan of their own, which the floorplan document describes.

Four engines
------------

The edge engine was then recut into five stages (ENGINE_LATENCY 5) and its stages balanced. At
commit a5a9f48 the four-engine netlist has 58,730 cells, of which 20 are macros.

=================== ======== ============== =======
Unit                Cells    Area (um2)     Flops
=================== ======== ============== =======
Edge engines (4)    26,696   4,306.7        6,256
Attribute store     17,472   2,476.5        4,831
Cluster builder     5,900    1,035.4        1,916
Merge unit          3,755    535.5          876
Control             2,600    391.6          676
Pair sequencer      1,767    232.2          172
Node loader         495      72.4           156
Top level           25       1.9            0
Macros              20
Total               58,730   9,052.3        14,883
=================== ======== ============== =======

Each engine has 6,674 cells, against 6,447 in the four-stage engine. It has 1,564 flops against
948.

Outline
-------

The scan swap adds 0.0729 um2 per flop, so the standard cells take 10,137.2 um2, and the 20 macros
take 11,280.5 um2. At 64% of the core less the keep-out, the core needs 34,365 um2. The nearest die
on the 2.16 um grid is 233.28 x 155.52 um, at 63.5%. It lies within the planned range of about
225 x 150 to 245 x 163 um.

The first four-engine outline, 226.8 x 151.2 um, came from the four-stage engine of commit 980b281
(64.7%). The five-stage engine added 2,529 flops, which raised it to 67.6% at commit 3ae3632 (68.6% after
placement), so the outline was sized again.

=========================== ===================== =====================
Figure                      Three engines         Four engines
=========================== ===================== =====================
Commit                      980b281               a5a9f48
Die (um)                    207.36 x 138.24       233.28 x 155.52
Macros                      15                    20
Synthesized cells           50,848                58,730
Placed cells                54,128                62,398
Placed cell area (um2)      8,514.3               10,445.1
Utilization after placement 64.6%                 64.4%
core_clk WNS (ps)           +22.9                 +21.8
core_clk hold (ps)          +16.7                 +24.1
SLVT cells                  14.7%                 4.1%
=========================== ===================== =====================

Utilization counts placed cells and macros over the core less the keep-out. Hold is read at the
slow corner with ideal clocks. The clock tree, routing, the fast corner and sign-off were not run.
