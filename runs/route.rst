First routed layout
===================

The clock tree and routing stages were first run on the placement of commit 1c83731, which holds
the register copies of the fanout repair. The clock tree stage (commit e3faf94) met setup and hold
on estimated wires. The first routing run then stopped with router violations, and a second fault
stopped it at the fill. This record gives both faults, the choice of the layer adjustments, and
the timing of the routed layout.

Router violations at the register files
----------------------------------------

The first detailed route did not close.

::

  [WARNING DRT-9910] 1064 violations are left after 4 rounds; this layout does not close.
  violation type: Metal Spacing
          srcs: net:g_engine\[2\].u_engine/net4090 inst:g_engine\[2\].u_engine/u_nodes_i.u_macro
          bbox = (42.8030, 12.1920) - (42.8680, 12.2160) on Layer M4
  violation type: Lef58EolKeepOut
          srcs: net:VDD net:g_engine\[2\].u_engine/net4080
          bbox = (42.8160, 5.4480) - (42.8410, 5.4480) on Layer M4

============================= ======= ============
Rule                          Layer   Violations
============================= ======= ============
Metal spacing                 M4      588
Short                         M4      256
End-of-line keep-out          M4      168
End-of-line keep-out          M5      22
Cut spacing                   V5      10
Other                         M2, M5, 20
                              M6, V4
============================= ======= ============

All but two lay on the pin edges of four register files: node memory i of engines 0 and 2
(x = 42.8 um, 527 violations), node memory j of engine 3 (x = 143.0 um, 265) and node memory j of
engine 1 (x = 155.1 um, 270). These are the four register files whose pins face west. Their pins,
24 nm squares at the macro's edge, lie under an M5 track, which runs at 12 nm plus a multiple of
48 nm, because the macros are placed on the 0.432 um grid. The router dropped vias from M5 onto
these pins. The landing pads reach past the pins into the strip that the macro's LEF leaves open
between its pins and its M4 obstruction, 0.1 um in, where the supply stripes start 48 nm in. The
four east-facing register files have no track over their pins and were reached along M4 from the
channel, with no violation. The edge memories have the same pins and stripes, but their M4
obstruction covers the pins.

The routing stage now puts an M5 obstruction over the pin column of each register file that an M5
track crosses. The router then reaches those pins along M4 as well, and the macros stay where the
floorplan puts them.

The first run also stopped at the fill with ``[ERROR DPL-0050] No fillers found for RVTN``. The
rows hold cells of three Vts, and a filler must match the implant of its neighbours, so the stage
now names the fillers of all three.

======================== ==================== ====================
Figure                   Pins open to M5      M5 kept off the pins
======================== ==================== ====================
First round violations   6,686                5,910
Last round violations    1,064                0
Detailed route time      19 s                 12 s
======================== ==================== ====================

Layer adjustments
-----------------

The adjustments were chosen from global routes of the same clock tree. The tightest area and the
share of the die above 100% are the global router's own estimate of what the detailed router can
fill. The edges over capacity are those that exceed the adjusted capacity while real tracks
remain. Every setting routed in detail with no violation.

============================== ============ ============ ============ =========== ============
Adjustment, M2 to M7           Tightest     Die above    Edges over   Setup (ps)  Hold (ps)
                               area         100%         capacity
============================== ============ ============ ============ =========== ============
None                           120%         2.8%         0            +12.9       +3.4
0.25 on every layer            96%          0%           0            +13.1       +4.2
0.45 0.3 0.3 0.15 0.15 0.15    106%         1.0%         1            +11.8       +4.5
0.3 0.25 0.25 0.2 0.3 0.2      98%          0%           2            +14.0       +5.0
0.3 0.25 0.2 0.2 0.25 0.2      100%         0%           2            +14.8       +2.3
0.3 0.25 0.2 0.2 0.2 0.2       108%         1.1%         0            +20.4       +5.1
============================== ============ ============ ============ =========== ============

Unadjusted, the busiest gcells lie on M3 and M4 over the engine datapaths and on M6 over the
engine bands. The edges over capacity, one or two in a run, lay at the east ends of the bands of
engines 0 and 2 (x = 84.4 to 85.5 um), where the macros leave M6 as the only horizontal layer, and
they came and went with small changes of the setting. The flow uses the last setting, which left
no edge over capacity and the most setup slack. On the clock tree of the final run it gave a
tightest area of 106%, 0.9% of the die above 100%, and no edge over capacity.

Timing of the routed layout
---------------------------

The routing stage times the layout with parasitics from the platform's extraction rules at the
slow and fast corners. The sign-off timing extracts again and adds the typical corner, in both
modes. It passed slack, clocks, electrical, sdc, constrained and exceptions.

============ ========================= =============== =============== ===============
Clock        Figure                    Flow, slow      Flow, fast      Sign-off
============ ========================= =============== =============== ===============
core_clk     Setup WNS (ps)            +17.3           +206.9          +22.5 (SS)
core_clk     Hold WNS (ps)             +22.7           +8.5            +8.05 (FF)
fab_clk      Setup WNS (ps)            +318.1          +376.6
fab_clk      Hold WNS (ps)             +31.5           +11.0
============ ========================= =============== =============== ===============

The sign-off figures are those of all clocks. Its worst setup path at SS runs inside the cluster
builder (``quad_energy[40]`` to ``part_energy[12]``), and its worst hold path at FF runs to a scan
input in the builder's output buffer. The typical corner gave +186.2 ps of setup and +14.3 ps of
hold. Every figure that involves an SRAM is an estimate, because the SRAM views are typical only.

The routed layout has 71,002 standard cells (11,236.5 um2) besides 5,537 taps, 20 macros and
fillers. About 7,800 of the cells are hold buffers, most of them on scan inputs. The placement,
macros, grid and routing checks of the sign-off passed on the routed DEF, with no router
violation.

Not checked
-----------

The sign-off's drc and lvs checks of the merged GDS, antenna (the platform's LEF states no antenna
rules, and the flow's own check found none), power and IR drop, equivalence of the routed netlist
and simulation of the final netlist were not run on this layout. The flow times the functional
mode only. The shift mode was timed by the sign-off alone.
