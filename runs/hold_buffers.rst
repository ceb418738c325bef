Hold buffers
============

The routed design of the release layout holds 7,527 hold buffers among its 69,641 standard cells
(taps and fillers left out). They are 10.8% of the cells and 5.7% of the standard-cell area, or
626.0 of 11,072.7 um2. Of these buffers, 6,716 delay nothing but scan shift paths. The layout of
commit 75922ed, which is that of the signed-off commit 6288c41, held 7,204 among 71,525 cells, of
which 6,339 were on shift paths alone. This record says how the buffers were counted and why the
shift paths need them. The hold repair was not changed for it.

Counting
--------

``make hold-report`` reads the database after the clock tree and the routed database, and writes
``build/flow/reports/hold_buffers.txt``. It builds nothing itself. Hold repair names each buffer
that it inserts ``hold`` and a number, inside the module of the pins that the buffer serves, and
the report takes every instance with such a name as a hold buffer. A buffer that is already in
the database after the clock tree was inserted by the clock tree stage, which repairs hold with
10 ps of margin. The others were inserted by the routing stage, which repairs hold again on the
global routes with 5 ps. Both margins come on top of the 8 ps hold uncertainty of the constraints.
The repair's own counts in the two stage logs add up to the same 6,392 and 1,135 buffers.

Each buffer's output is followed through the further buffers and inverters that the flow's
repairs inserted (hold, setup and port buffers), down to the pins that it finally drives. A buffer
is classed as scan shift only when every one of those pins is the SI pin of a scan flop or a
``scan_out`` port. The chains have no lockup latches, because each chain keeps to one clock. A
buffer that serves a scan input and any other pin at once is classed as functional. Twelve
buffers are of that kind. The report stops with an error, and writes no figures, when it finds no
hold buffer, cannot read a database, or meets a sink that it cannot classify. It was seen to stop
so on a missing database, on the placed database, on a file that is no database, and on routed
copies with a hold buffer's load cut off or an input port moved onto its net.

Results
-------

=================== ==================== ========== ============
Class               Stage                Buffers    Area (um2)
=================== ==================== ========== ============
Scan shift only     Clock tree           5,812      490.8
Scan shift only     Routing              904        67.9
Functional          Clock tree           580        49.6
Functional          Routing              231        17.7
Scan shift only     Both                 6,716      558.6
Functional          Both                 811        67.3
All                 Both                 7,527      626.0
=================== ==================== ========== ============

Every hold buffer is an RVT buffer of one of two sizes.

=================== ============ ============ ============
Cell                Clock tree   Routing      Area (um2)
=================== ============ ============ ============
BUFx2_ASAP7_75t_R   3,839        1,038        355.6
BUFx4_ASAP7_75t_R   2,553        97           270.4
=================== ============ ============ ============

The area counts each buffer at its routed size. The routing stage resized 1,691 of the clock tree
stage's buffers and removed none.

Scan shift paths
----------------

The chains are stitched by location after the first global placement, so each flop's QN drives
the SI pin of the next flop along a serpentine walk through bands of rows 5.4 um high, with no
logic in between. Hold is repaired with the scan enable free, so these paths are timed against the
functional clock at both corners, and they are tightest at the fast one. There the 8 ps hold
uncertainty and the stage's margin add to the SI pin's hold time. The clock-to-output delay of the
flop and a short wire leave little to cover that, and the skew between the two flops' clocks
decides whether they do. The report follows each of the 14,826 scan links back from its SI pin to
the flop or port that launches it.

=================================== ============== ============== ========
Scan link                           Without hold   With hold      Total
                                    buffer         buffer
=================================== ============== ============== ========
From a flop on the same clock net   7,133          0              7,133
From a flop on another clock net    1,957          5,720          7,677
From a scan input port              7              9              16
All                                 9,097          5,729          14,826
=================================== ============== ============== ========

No link between two flops on the same clock net got a buffer. Of the links that cross to
another clock net, which is another leaf buffer of the tree or another clock gate, three quarters
did. The 6,716 scan buffers and the twelve that also serve a functional pin sit on 5,729 links, so
many links have more than one buffer.

What was not checked
--------------------

The report counts and classifies buffers by their connections. It runs no timing, so it gives
neither the delay of each buffer nor the hold slack that a link would have without it. Figures of
a later build will differ, and the report is meant to be run again on it.
