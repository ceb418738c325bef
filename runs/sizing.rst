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

Two engines
-----------

Release 3.0 sets the engine count through the define of the top's parameter, so that the
two-engine derivative of the next release builds from the same RTL. A trial synthesis with two
engines (``make synth NUM_ENGINES=2 FLOW_OUT=build/flow_two`` on commit ca1cf4e, with the same
script, libraries and 625 ps constraints) gave the figures below, beside the four-engine synthesis
of the same RTL (commit 5130198, whose RTL differs only in the slot timer). Cells, area and flops
are those of synthesis (``cells_by_module.txt``), before the scan swap, placement and repair. Each
engine's area includes its five macros (2,820.1 um2).

=================== ========== =============== ========== =============== ========= =========
Unit                Cells (2)  Area um2 (2)    Cells (4)  Area um2 (4)    Flops (2) Flops (4)
=================== ========== =============== ========== =============== ========= =========
Edge engine, each   6,752      3,885.2         6,680      3,882.3         1,755     1,752
Attribute store     8,922      1,959.9         8,923      1,959.6         5,055     5,055
Cluster builder     5,417      952.1           5,427      954.9           1,760     1,760
Merge unit          2,881      418.1           3,229      471.3           693       782
Control unit        2,440      366.7           2,552      380.5           703       649
Pair sequencer      975        132.4           1,755      237.1           109       171
Node loader         536        77.2            513        74.2            160       159
Top level           28         2.3             27         2.2             1         1
Total               34,708     11,679.1        49,146     19,608.8        11,991    15,585
=================== ========== =============== ========== =============== ========= =========

Both builds keep the 354 clock gates that the RTL instantiates (295 in the attribute store, 48 in
the builder, 10 in the control unit and one in the merge unit); the engines have none. The
two-engine engine is 72 cells larger, because its edge count and drop counter are wider.

The standard cells of the two-engine build take 11,679.1 - 5,640.2 = 6,038.9 um2 before the scan
swap, and 6,913 um2 with it (0.0729 um2 a flop). The four-engine block grew by 8.9% from there to
its routed area without spares in release 2.1 (9,464.6 to 10,305.8 um2). The same growth and
release 2.1's spare area of about 200 um2 give about 7,730 um2 of routed standard cells, below the
plan's 8,000 um2. The four-engine cell count grew by 11% from synthesis (49,146 here) to release
2.1's 54,448 routed cells without spares, which gives the derivative about 38,500 routed cells plus
the spares, against the plan's 41,000. These are estimates for the derivative's floorplan; the
outline is fixed at its own RTL freeze. The worst slack of the trial synthesis with ideal clocks
and fan-out wires is -243.9 ps at 625 ps, against -468.3 ps with four engines.

Two engines at 709 ps (release 3.1)
-----------------------------------

Release 3.1 synthesizes the frozen RTL with the define ``CLUSTER_REFINER_ENGINES`` at 2 at 709 ps,
with the 1.41 GHz constraints (``make BUILD=two_engine synth``). The table gives its synthesis
figures by unit from ``build/two_engine/flow/synth/cells_by_module.txt``, before the scan swap,
placement and repair. Cells and area are standard cells only: the ten macros (5,511.5 um2 in their
Liberty views) are left out. Clock gates are the ICGx1 cells that the RTL instantiates.

=================== ========== ============= ======== ============
Unit                Cells      Area um2      Flops    Clock gates
=================== ========== ============= ======== ============
Edge engines (2)    13,242     2,236.3       3,510    0
Attribute store     8,923      1,958.7       5,055    295
Cluster builder     5,258      936.7         1,760    48
Merge unit          2,842      415.0         693      1
Control unit        2,429      366.2         703      10
Pair sequencer      961        131.4         109      0
Node loader         535        77.3          161      0
Top level           28         2.3           1        0
Total               34,218     6,123.8       11,992   354
=================== ========== ============= ======== ============

The scan swap adds 874.2 um2 (0.0729 um2 a flop), which gives the 6,998.0 um2 from which the floorplan
document's section *Two engines* derives the outline. Placement, the clock tree, repair, the spare
stage and the timing ECO took this to 39,498 routed standard cells and 7,644.4 um2 (run record
*Release 3.1*), 9.2% more area than synthesis with scan, the 197.2 um2 of spares included; the
trial synthesis above at 625 ps predicted about 7,730 um2.
