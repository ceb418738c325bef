Release 2.0
===========

Release 2.0 adds a 1.6 GHz grade (``core_clk`` at 625 ps) to the block. It is a new implementation
in the outline and pins of release 1.2, with the fab reset fix of release 1.2 folded into the RTL,
bench and model, one more engine stage, and one layout that is closed at 625 ps and signed off
at both grades: ``signoff/cluster_refiner.toml`` with the specification's 1.41 GHz limits and
``signoff/cluster_refiner_1600.toml`` with the same limits at 625 ps and the scaled macro power.
The constraints take the grade's period from ``CORE_PERIOD``, and every other input is shared.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 024027c, the release
commit, with an empty home folder. It built the layout once, from synthesis through the timing ECO
and its GDS, and the views (5 minutes), then ran the whole sign-off of each configuration with
``--release`` at SS, TT and FF in both modes, one after the other, and then the project's own
checks. It printed::

  SIGNOFF PASS cluster_refiner: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS cluster_refiner_1600: 31 passed; not applicable: frozen, antenna, levels
  hold-report: PASS: 531 scan-only hold buffers, limit 1500
  scan_tb: PASS: 16 chains shift with their traced lengths and polarities
  own-checks: PASS or listed

The whole command took 76 minutes and 41 seconds, of which the 1.41 GHz run took 32 minutes and
the 1.6 GHz run 36. A release run compares the figures with
``runs/signoff.csv`` and cannot write it, so the file was written before, from the working tree at
the same layout, by runs of the checks that give its figures (``--only bench, size, placement,
routing, constrained, exceptions, slack, power, goals --record`` on each configuration). The record
check passed in both release runs (18 of 18 items), and the checkout stayed clean. Every figure of
the two reports equals that of the working tree's runs.

An earlier release run, on commit 0e888d5 with ``--release --record``, stopped at once, because a
release run may not record. The next, on commit a8a2a51, passed every check of the 1.41 GHz
configuration but one item of ``faults``::

  error pin_side: the fault's build failed, which is no catch

The planted fault that moves ``node_data[0]`` to the east edge looked for the pin's position as
``PLACED``, and the pins are now ``FIXED`` at release 1.2's positions. The fault's script now takes
either, ``check-floorplan`` fails on the damaged copy (``FAIL pins off their side: 1``) and passes
on the clean one, and that run was stopped before its 1.6 GHz half.

``.ci/run`` on a clean clone of commit 0e888d5 with an empty home folder passed in 20 minutes and
28 seconds, beside the first release run. The commits after it change the faults' script, the
record and documents only.

Release 1.2 against release 2.0
-------------------------------

Release 1.2's figures are those of its release run, and at 625 ps those of a sign-off timing run
(``--only slack``) of its rebuilt layout with the constraints of this release. Release 2.0's are
those of its release run. Power is at TT on the main bench's workload, and the IR drop is the worse
of the two rails.

=================================== ================ ================ ================ ================
Figure                              1.2 at 709 ps    2.0 at 709 ps    1.2 at 625 ps    2.0 at 625 ps
=================================== ================ ================ ================ ================
Setup, func, SS (ps)                +30.9            +107.2           -53.1            +23.2
Setup, func, TT / FF (ps)           +142.7 / +199.9  +206.5 / +241.7  +58.7 / +115.9   +122.5 / +157.7
Setup, shift, SS / TT / FF (ps)     +238.7 / +314.0  +199.9 / +294.9  +154.7 / +230.0  +115.9 / +210.9
                                    / +356.1         / +340.6         / +272.1         / +256.6
Hold, func and shift, SS / TT / FF  +20.3 / +15.8 /  +35.2 / +22.2 /  +20.3 / +15.8 /  +35.2 / +22.2 /
(ps)                                +8.3             +12.8            +8.3             +12.8
Routed standard cells               54,226           54,688           54,226           54,688
Cell area (um2)                     10,010.3         10,328.7         10,010.3         10,328.7
SLVT share of the cells             4.6%             5.2%             4.6%             5.2%
Engine latency (cycles)             5                6                5                6
Power in all (mW)                   179.22           180.68           not run          204.45
SRAMs (mW)                          156.91           156.91           not run          177.68
Logic: registers (mW)               14.39            15.18            not run          17.16
Logic: clock tree (mW)              5.91             6.71             not run          7.61
Logic: combinational (mW)           2.01             1.88             not run          2.00
Logic: leakage (mW)                 2.67             2.63             not run          2.63
Logic power (mW)                    22.32            23.77            not run          26.77
Static IR drop                      0.88%            0.88% (6.19 mV)  not run          1.00% (7.02 mV)
Wire length (um)                    465,253          477,552          465,253          477,552
Sign-off run with --release         35 min           32 min           not run          36 min
=================================== ================ ================ ================ ================

Paths of release 1.2 by unit
----------------------------

Before any change, release 1.2 was rebuilt from its commit (``make eco``, identical to its release
run) and its sign-off timing was run again (``--only slack``: +30.9 ps setup at SS, +8.3 ps hold at
FF, as recorded). The worst setup path into each unit at SS, read from the sign-off's timing
report, was:

=========================== ========== ===========================================================
Endpoint unit               Slack (ps) Path
=========================== ========== ===========================================================
Engine 3                    +30.9      ``output_round[0]`` to ``output_constant[23]``
Engine 0                    +33.4      Weight memory ``rd_out[224]`` to ``hidden_bias[15]``
Engine 1                    +33.8      Layer-1 row register to ``hidden_sum[38]``
Engine 2                    +34.7      Layer-1 row register to ``hidden_sum[56]``
Cluster builder             +37.9      ``u_attributes/attribute_select[23]`` to ``quad_energy[22]``
Pair sequencer              +47.1      ``node_limit[3]`` to ``walk_j[22]``
Control unit                +62.1      Merge drop counter bit 0 to bit 12
Label table loop            +91.2      ``g_label[23]`` entry bit 4 to bit 2
Merge unit (other)          +84.0      ``count_held[27]`` to ``edge_total[9]``
Attribute store             +126.7     Slot index to the select clock gate
Node loader                 +132.1     ``node_sof`` to ``first_sof``
=========================== ========== ===========================================================

Each path needs 84 ps more slack at 709 ps than at 625 ps to meet 625 ps as it stands. By that
count the engines lacked about 53 ps and the label table loop had 7 ps to spare. Sign-off timing of
the same layout with this release's constraints at 625 ps bore that out: -53.1 ps on the same
engine 3 path, with 624 of 31,686 endpoints missing. The flow's own
timing of that layout read +28.2 ps, 2.7 ps below the sign-off's.

Attempts
--------

Each attempt was judged at placement with the 625 ps constraints (scan flops, clock gates, 5% OCV
and the uncertainties in), and the engine margin was read from a second build of the same RTL at
525 ps, since at 625 ps the repair uses up any slack above its target.

=============================== ========= ========= ======= ========= ============ ================
Attempt                         Placed    Placed    Spread  Engine    Cell area    Result
                                WNS (ps)  TNS (ps)  (ps)    stages at placed (um2)
                                                            525 ps
=============================== ========= ========= ======= ========= ============ ================
1. Release 1.2 RTL at 625 ps    +9.0      0         16.1    -77.1 to  9,782.2      Met; routed
                                                            -38.6                  +24.6 / +11.9
2. Six stages, first cut        -13.3     -49.0     119.7   not run   9,972.2      Failed balance
3. Six stages, final cut        +10.6     0         55.9    -24.3 to  10,020.1     Met; routed
                                                            +18.4                  +19.5 / +11.2
=============================== ========= ========= ======= ========= ============ ================

Attempt 1 synthesized and placed the RTL of release 1.2 with the fix folded in. Before the
placement repair the worst path was -170 ps (a scan output), and after it +9.0 ps, with 23,855 cells
changed in Vt. It routed with +24.6 ps setup and +11.9 ps hold in the flow, and sign-off at 625 ps
(``--only slack,electrical``) gave +23.0 ps and +11.5 ps, 15.7% SLVT cells and 25.53 mW of logic
power on the workload at TT. The 525 ps build showed the engine stages 39 to 77 ps short, so at
625 ps the worst of them had only about 23 ps of margin, and the repair had bought the rest with
SLVT cells.

Attempt 2 added the planned engine stage with four carry-save levels in the layer-2 rows and the
bias addition moved out of the memory read stage. The layer-2 rows became four slow full-adder
levels (580 ps of arrival), and the read stage was left with 106 ps, so the stages spread 119.7 ps
against the limit of 93.75 ps.

Attempt 3 kept the bias in the read stage and gave each of the layer-1 rows, the layer-1 sums and the
layer-2 rows three carry-save levels. The layer-1 sum is split at bit 12: the low bits are added
and registered with their carry, and the high bits are added in the requantize stage. Ten low bits
instead of twelve gained nothing at 525 ps. The stages spread 55.9 ps, and at 525 ps the worst stage
(edge write) was 24 ps short, so the engines keep 76 to 100 ps in hand at 625 ps. The added stage
holds 199 flops in each engine, 796 in all. This cut is the release's.

Fixes in the layout
-------------------

* The clock tree is built to the 625 ps skew target of 35 ps. The tree came out the same as with the
  old 40 ps bound (29.3 ps at SS).
* The first sign-off run of the six-stage layout at 709 ps failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: hwdata[0]

  The clock tree stage's repair had merged a buffer behind the port's own buffer, which joined an
  AND gate to the port. A first fix kept every data port's net from repair in the clock tree stage.
  It closed the case but raised the SLVT share from 11.9% to 21.1%, since the repair then reached
  the same slack by other cells. The kept fix is in the timing ECO stage: it puts a buffer back
  between an input port and any logic that a repair joined to it (one, at ``hwdata[0]``), and stops
  on an output port that no buffer drives.
* The timing ECO stage then repairs setup and hold with the route stage's extracted parasitics and
  margins (15 ps and 5 ps), legalizes only new and resized cells, and routes only the nets whose
  pins changed. On this layout it found no setup or hold violation, padded narrow hold endpoints with 58
  buffers and 11 resized cells, and rerouted 139 nets.
* The abstract's pins first came out in other places than release 1.2's, since the pin placer
  follows the netlist: 150 of the 189 PIN sections differed, by position alone. The floorplan now
  places every signal pin from a table that ``flow/pin_positions.py`` writes from release 1.2's
  committed abstract. The new abstract's 189 PIN sections equal release 1.2's in name, order,
  direction, layer and shape (compared section by section with ``views/cluster_refiner.lef`` at
  commit 729daa2), and the layout came out better: +23.4 ps setup and 8.4% SLVT cells.
* Sign-off's power of that layout at 1.41 GHz was 24.52 mW of logic power against the goal of
  24.5 mW (181.43 mW in all, 156.91 mW of it the SRAMs, 2.68 mW leakage at TT). Many of the fast
  cells that the repairs had put in keep far more slack than they need (an SLVT full adder with
  82 ps, and-or gates with 175 ps). The timing ECO stage now raises the Vt of logic cells with slack
  to spare before its repair, SLVT to LVT at 40 ps and LVT to RVT at 60 ps of slack, and takes back
  the swaps with the least slack until no path is under the 15 ps setup margin. A swap keeps the
  footprint and the pins, so no wire moves. It swapped 1,746 cells to LVT and 4,625 to RVT, the
  flow's setup fell from +23.4 to +17.7 ps, hold stayed at +12.2 ps, and the SLVT share fell to
  5.2%. Sign-off's logic power moved only to 24.48 mW, since leakage is small at TT (2.66 mW) and
  the flops' clock pins draw most of the logic power (sequential 15.82 mW, clock tree 6.78 mW).
  An RVT scan flop's clock pin draws 3% to 30% less internal power than the LVT one, by slew, so a
  third pass gives the RVT twin to each scan flop with 40 ps of slack at its data and scan inputs and
  its output. It swapped 12,882 of the 15,613 flops, took 1,712 back, and left setup at +17.6 ps
  and hold at +13.0 ps in the flow. Sign-off then gave 23.77 mW of logic power at 1.41 GHz
  (sequential 15.18 mW), +107.2 ps setup at 709 ps, +23.2 ps at 625 ps and +12.8 ps hold, where
  the layout before the Vt passes had +31.9 ps at 625 ps.

What was not run
----------------

* The two-engine and three-engine builds were not synthesized or simulated with the six-stage
  engine. The block is built with four.
* The 400-cycle bench runs without cell delays, like every bench of the project, and the race test
  of release 1.2 as well, so metastability is argued in the specification and not simulated.
* The power of the 1.6 GHz grade at 400-cycle slots was not simulated. The integration notes give it
  as an estimate from the main bench's workload.
* The five-stage RTL of attempt 1 was not taken through the whole sign-off, only through
  ``--only slack,electrical`` and ``--only power`` at 625 ps.
