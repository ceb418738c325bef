Power grid
==========

The first whole sign-off (run record *First whole sign-off*) failed the static IR drop on both
rails, at the register file of node memory j in engine 3.

::

  drop/VDD fail 8.129 % (at most 2), 56.9 mV at g_engine[3].u_engine/u_nodes_j.u_macro (147.172, 18.84)
  drop/VSS fail 7.9296 % (at most 2), 55.5 mV at g_engine[3].u_engine/u_nodes_j.u_macro (147.172, 19.224)
  note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9

This record gives the cause, the new grid and the figures before and after. The grid itself is
described in the floorplan document, section *Power grid*.

Cause
-----

Sign-off counts 180.4 mW at the typical corner, 258 mA a rail. The 20 SRAMs draw 156.9 mW of it,
their Liberty power plus the specification's 4 mW or 2 mW per macro, and a register file draws
9.7 mW, or 13.9 mA in 8.36 x 33.6 um. Over each macro the old grid had only M5 straps every 5.4 um,
so one or two of each net over a narrow macro, below the core's M6 every 10.8 um and M7 every
21.6 um. The current of a register file thus ran up to 10 um along an M7 strap (0.74 ohm per um)
and 6 um along an M6 strap (1.32 ohm per um).

The sign-off's IR script was run again on the same layout in a scratch folder. It gave the same
8.13% and 7.93%. The grid's resistors were written with ``write_pg_spice`` and solved again with
the instance currents, which matched the worst drop within 0.3 mV and gave the voltage of every
node. Over the register file the drop built up as follows.

========== =================== ==============================================
Layer      VDD drop (mV)       Path
========== =================== ==============================================
M9         0                   Block pins over the whole strap
M8         0.1 to 0.3          Over the macro
M7         10 to 31            From the M8 crossing at x = 138.1 um
M6         45 to 48            Along 6 um to the macro's M5 straps
M5         47 to 56            Along the macro's M5 straps
M4         50 to 57            The macro's supply pins
========== =================== ==============================================

The macro was not the only fault, only the worst. The root buffers of the SRAM clocks in the pin
channels dropped up to 44 mV on VDD and 46 mV on VSS, because the rows there, 3.34 um wide, were
fed from one end. The cells in the middle of the die dropped 9 to 15 mV.

Fix
---

Each change was chosen from the drop map of the run before it and checked with the sign-off's IR
script on the first sign-off's placement, with only the grid rebuilt.

======================================================== =========== =========== ==================
Grid                                                     VDD         VSS         Worst place
======================================================== =========== =========== ==================
First sign-off                                           8.13%       7.93%       Register files
Macro grids of M5, M6 and M7; M8 and M9 every 5.4 um     1.55%       1.68%       Middle of the die
Core M5 every 5.4 um and M7 every 10.8 um                1.38%       1.18%       Pin channels
Pairs of M5 and M7 down each pin channel                 0.74%       0.88%       Pin channels
Macro M6 every 8.64 um instead of 4.32 um                0.74%       0.88%       Pin channels
======================================================== =========== =========== ==================

The macro grids brought the register files from 57 mV to 2.9 mV. A segment analysis of the middle
of the die then showed the largest share along the core's M6 straps (up to 2.8 mV a segment),
which halving the M7 pitch cuts by four, and the next in the stacked vias from M2 to M5 (up to
1.3 mV), which halving the M5 pitch cuts by two. The channel pairs put a strap within 1.7 um of
every point of the channel rows. With the macro M6 straps every 4.32 um the whole flow ended with
three gcell edges of global route overflow over edge memory 1 of engines 0 and 2, at the band ends,
where M6 is the only layer that signals can cross a macro on. At 8.64 um the overflow went and the
register files' drop rose to 4.9 mV, as the floorplan document derives.

Results
-------

The flow ran from the floorplan (``make final FLOW_THREADS=8``, 2.6 minutes) and sign-off judged it
with ``signoff run signoff/cluster_refiner.toml --only power,ir,grid,routing,macros,drc``.

::

  PASS  ir           2 of 2 items passed, 863 s
        note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 43 pin shapes on M9
  drop/VDD pass 0.71643 % (at most 2), 5.01 mV at clkbuf_0_g_engine_0__u_engine_clock_sram4754 (63.558, 150.93)
  drop/VSS pass 0.88271 % (at most 2), 6.18 mV at clkbuf_0_g_engine_0__u_engine_clock_sram4755 (39.798, 150.12)

=============================== ============== ============== ==========================
Figure                          Before         After          Note
=============================== ============== ============== ==========================
IR drop, VDD                    8.13%          0.72%          Limit 2%
IR drop, VSS                    7.93%          0.88%
Drop at the register files      56.9 mV        4.9 mV
Drop at the SRAM clock roots    46.3 mV        6.2 mV
Power                           180.4 mW       180.4 mW       156.9 mW in the SRAMs
Setup WNS, SS                   +19.5 ps       +24.4 ps       Flow's extracted timing
Hold WNS, FF                    +7.1 ps        +8.0 ps
Global route overflow           0              0
Router violations               0              0
DRC violations                  0              0
DRC stock markers               35,307         103,239        V7.M8.AUX.2 most
=============================== ============== ============== ==========================

Grid, macros, routing, power and DRC passed. The DRC deck ran on 77 of the die's 384 windows, as
sign-off draws them, and a second draw of 77 others (``--only drc --seed 7``) passed as well. The
denser grid adds markers only in the via classes that stock grids break too (V4.M5, V5.M6, V6.M7
and V7.M8 AUX.2), and in no other rule. The timing figures are the flow's own, from extracted
parasitics. LVS and the sign-off's timing checks were not part of this run. The whole sign-off of
commit 6288c41 (record *Final sign-off*) ran them on the same routed DEF, byte for byte, and passed
both, with setup slack +28.5 ps at SS, hold slack +7.4 ps at FF and the same IR figures. The drop
rests on the SRAMs' Liberty power and the specification's macro power, so it is an estimate.
