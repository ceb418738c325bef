Engine band orientation
=======================

The four-engine floorplan puts each engine's five macros in a band along the north or south edge.
Two changes to the way the macros face were decided by the runs below. Each run is synthesis,
floorplan and timing-driven placement at the slow corner. The overflow comes from a trial global
route of the placed design (layer adjustment 0.3 on M2 to M7), which is not part of the flow.

Weight memories of engines 1 and 3
----------------------------------

In the first four-engine floorplan (commit 3ae3632) every band faced east, with each weight
memory's pins on its east edge. The placer put the datapaths of engines 1 and 3 west of their
weight memories, toward the middle of the die, so the 256 read data wires of each crossed back over
its macro on M6. The trial global route overflowed there, on 59 of its 63 gcell edges between
x = 120 and 140 um, the pin edges of those two weight memories.

::

  [INFO GRT-9010] 63 gcell edges exceed the adjusted capacity by 65 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (135.7, 122.0) (137.9, 124.3) um: 101% of what detailed routing can fill

The bands of engines 1 and 3 were mirrored (commit a642735). Their weight memories now open west,
into the AHB gap and into the channel between the south bands, next to their datapaths, and their
node and edge memories share a channel each.

Edge memory enables
-------------------

The same netlist on the larger die of 233.28 x 155.52 um missed by 6.9 ps, on one path into the
chip enable of an edge memory of engine 0. This run used the macros of commit a642735 on the new
die and was not committed.

::

  Startpoint: g_engine[0].u_engine/u_output.u_tree.g_registered.u_rows.g_bit[125].g_live.value$_DFF_P_
  Endpoint: g_engine[0].u_engine/g_edges[1].u_edges.u_macro
     4   12.5   63.3   54.6  521.3 v g_engine[0].u_engine/remap5302/Y (AO221x2_ASAP7_75t_SL)
     2   12.7   60.7   62.6  583.9 v g_engine[0].u_engine/_07934_/Y (AND2x2_ASAP7_75t_SL)
     1    5.5   48.7   60.4  644.2 v g_engine[0].u_engine/_07935_/Y (AO21x1_ASAP7_75t_SL)
                36.5    0.7  644.9 v g_engine[0].u_engine/g_edges[1].u_edges.u_macro/ce_in (fakeram7_256x32)
                              -6.9   slack (VIOLATED)

The enable comes from the sign of the layer-2 sum in the last engine stage. The edge memory's
enable, write enable and address pins lie at the far end of its pin edge, up to 40.9 um from the
datapath, and its read pins at the near end. The read data go to the merge unit with 240 to 320 ps
in hand, so the edge memories were flipped to turn their write pins toward the middle of the die
(commit 4832684). The same netlist then met with +13.3 ps, and the slack into the enables of all
four engines rose to between 15 and 40 ps. The weight and node memories keep their read pins toward
the middle, because the node read data go straight into the first engine stage.

Results
-------

=============================== ============== ========== ========== ==========
Run                             Commit         WNS (ps)   Hold (ps)  Overflow
=============================== ============== ========== ========== ==========
Every band facing east          3ae3632        +3.7       +21.2      65
Engines 1 and 3 facing west     a642735        +14.0      +20.1      2
Larger die, edges unchanged     not committed  -6.9       +24.7      6
Edge write pins toward middle   4832684        +13.7      +23.5      4
=============================== ============== ========== ========== ==========

The first two runs use the die of 226.8 x 151.2 um and the last two that of 233.28 x 155.52 um.
WNS and hold are those of core_clk. The router was not run, so pin access in the channels is
unchecked.
