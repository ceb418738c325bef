Hold buffers
============

The routed design of release 1.0 held 7,527 hold buffers among its 69,641 standard cells (taps
and fillers left out). They were 10.8% of the cells and 5.7% of the standard-cell area, or 626.0
of 11,072.7 um2, and 6,716 of them delayed nothing but scan shift paths. The layout of commit
75922ed, which is that of the signed-off commit 6288c41, held 7,204 among 71,525 cells, of which
6,339 were on shift paths alone. This record says how the buffers are counted, why the shift paths
needed them, and how release 1.1 took most of them out by ordering the chains by clock net once
the clock tree is built (design review DR-20). In release 1.1 the routed design holds 1,451 hold
buffers among 54,200 cells, and 627 of them serve scan shift paths alone. The hold repair and its
margins were not changed.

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

Release 1.0
-----------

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

Scan shift paths in release 1.0
-------------------------------

The chains were stitched by location after the first global placement, so each flop's QN drives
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

Chains by clock net
-------------------

Release 1.1 keeps the stitch by location after global placement and stitches every chain again
once the clock tree is built (``flow/scan_order.tcl``, described in the clocking document, section
*Hold*). Each chain then takes all the flops of one clock net before it moves to the next. The
clock stage's hold repair, which comes after the new stitch, sees only the new links. The same
release gives each attribute store entry its own clock gate behind its buffer's gate, which adds
288 gated clock nets with 6 or 22 flops each.

The report now also counts the clock nets that hold scan flops and the links between them, and it
fails above 1,500 scan-only buffers. The figures of release 1.1 come from ``make hold-report`` on the
layout of commit 20d8e5c, which the release run rebuilt::

  scan chains                                        16
  clock nets that hold scan flops                    535
  fewest links between clock nets                    519
  links between clock nets                           533
  scan-only buffers per link between clock nets      1.18
  scan-only buffers, limit                           1500
  hold-report: PASS: 627 scan-only hold buffers, limit 1500

The same report on the release 1.0 layout, rebuilt from commit fc3b992, counts 306 clock nets and
7,677 links between them, and fails::

  hold-report: FAIL: 6716 scan-only hold buffers, limit 1500

=================== ==================== ============ ============
Class               Stage                Release 1.0  Release 1.1
=================== ==================== ============ ============
Scan shift only     Clock tree           5,812        410
Scan shift only     Routing              904          217
Functional          Clock tree           580          581
Functional          Routing              231          243
All                 Both                 7,527        1,451
Area (um2)          Both                 626.0        123.0
=================== ==================== ============ ============

=================================== ============== ============== ========
Scan link in release 1.1            Without hold   With hold      Total
                                    buffer         buffer
=================================== ============== ============== ========
From a flop on the same clock net   14,275         0              14,275
From a flop on another clock net    159            374            533
From a scan input port              8              8              16
All                                 14,442         382            14,824
=================================== ============== ============== ========

Each clock net after the first in a chain must be entered once, so 535 nets in 16 chains need at
least 519 crossings. The order gives 533, because most of the 14 cuts between core chains fall
inside a net. The count of clock nets is what limits the scan-only buffers now: 374 of the 533
crossing links got a buffer, about 1.2 buffers for every crossing, against 0.87 in release 1.0. A
query of the routed database finds 440 of the nets driven by leaf buffers of the tree and 95 by
clock gates whose flops hang on them directly. Fewer scan buffers would need fewer clock nets,
which the tree's leaf size sets, or an order of the nets by their clock arrival, which this release
does not try.

A layout of the same release with single-level entry gates, before the buffer gates were kept in
front of them, had 680 clock nets and 676 crossings, of which 324 got a buffer, and 347 scan-only
buffers. The two-level gates lengthen the attribute store's branches, and the register latencies
at the slow corner then spread over 26.1 ps in place of 16.7 ps, which fits the higher share of
crossings that need a buffer. The report does not time the crossings, so that reading is not
proved.

The planted fault ``scan_hold`` puts 1,501 more buffers, named as hold repair names its own, in
front of scan inputs of a routed copy. On the release 1.1 layout the report then counts 2,120
scan-only buffers and fails.

What was not checked
--------------------

The report counts and classifies buffers by their connections. It runs no timing, so it gives
neither the delay of each buffer nor the hold slack that a link would have without it, nor the skew
of each crossing. Figures of a later build will differ, and the report is meant to be run again on
it.
