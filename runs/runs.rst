Runs
====

The table lists the layout runs of the cluster refiner. WNS, TNS and hold are those of core_clk at
the slow corner with ideal clocks. fab_clk met with more than 290 ps of setup and 40 ps of hold
slack in every run. The overflow is that of a trial global route of the placed design, in tracks,
which is not part of the flow. Area is the placed standard-cell area without taps, and cells are
the placed standard cells without taps and macros. The records *Engine count and outline* and
*Engine band orientation* describe the runs.

From the first routed run on, the clocks are propagated through the built tree and the parasitics
are extracted. WNS and TNS are those of the slow corner and hold that of the fast corner. The
overflow is that of the flow's own global route, in gcell edges, and DRC counts the router's
violations. Area and cells leave out fillers too. The record *First routed layout* describes these
runs, and the record *Power grid* the last two. The record *Release 1.0* describes the runs after the
freeze: the removal of register bits that never change, the equivalence failure of a rebuilt
cone at 409ff46 and the release run. The record *Release 1.1* describes the runs after release 1.0:
the chains ordered by clock net, the attribute store's clock gates and the power goal. The record
*Release 1.2* describes the functional ECO on the routed layout of release 1.1. Its rows give the
ECO layout, whose overflow is release 1.1's, since the ECO's incremental global route added no
congestion marker. Runs marked "working tree" ran on uncommitted changes to the commit named.

The record *Release 2.0* describes the runs of the 1.6 GHz grade, all closed at 625 ps: the
release 1.2 RTL, the two cuts of the six-stage engine, the two fixes for a port that a repair had
joined to logic, the pins at release 1.2's positions, the Vt raise and the release runs at both
grades. From the first timing ECO on, the rows give the ECO layout. Their placed hold is that of the flow's placement report, and their overflow counts gcell
edges over the adjusted capacity, all of them with free tracks. The record *Release 2.1* describes
the spare cells' layout, a later trial that was not kept, and the sign-off and release runs of
release 2.1 at both grades. The record *Release 2.2* describes the attempts of the metal-only
change on release 2.1's layout and the sign-off and release runs of release 2.2. Their ECO rows
give the flow's timing at 625 ps after the change, with the route stage's extraction. The change's
global route is incremental and was not judged for overflow. The record *Release 3.0* describes the
layout of the folded RTL, the spare stage's pass after legalization and the sign-off runs of
release 3.0; its rows give the timing ECO's layout, with the flow's timing at 625 ps.
The record *Release 3.1* describes the two-engine layout, whose rows give the flow's timing at
709 ps, the only period of that build; its placed row leaves out area and cells, which were not
taken at placement.

=================================== ================= ========== ========== ========== ========== ========== ======= ============ ========
Run                                 Commit            Stage      WNS (ps)   TNS (ps)   Hold (ps)  Overflow   DRC     Area (um2)   Cells
=================================== ================= ========== ========== ========== ========== ========== ======= ============ ========
Three engines, decision layout      980b281 with      Placement  +24.4      0          +16.4      not run    not run 8,477.6      53,731
                                    loader edits
Three engines                       980b281           Placement  +22.9      0          +16.7      37         not run 8,514.3      54,128
Four engines, four-stage engine     980b281 with      Placement  +17.7      0          +25.4      50         not run 9,656.2      62,176
                                    3ae3632 flow
Four engines, bands facing east     3ae3632           Placement  +3.7       0          +21.2      65         not run 10,533.1     62,881
Engines 1 and 3 facing west         a642735           Placement  +14.0      0          +20.1      2          not run 10,527.9     62,830
Larger die, edges unchanged         a642735 with      Placement  -6.9       -6.9       +24.7      6          not run 10,532.7     62,948
                                    4832684 die
Edge write pins toward middle       4832684           Placement  +13.7      0          +23.5      4          not run 10,519.8     62,823
Balanced engine stages              a5a9f48           Placement  +21.8      0          +24.1      3          not run 10,445.1     62,398
First route                         e3faf94 with      Detailed   not run    not run    not run    0          1,064   not run      not run
                                    first route       route
M5 kept off register file pins      e3faf94 with      Routing    +13.1      0          +4.2       0          0       11,112.5     69,950
                                    ee217c4 guard
Routing and final stages            ee217c4           GDS        +17.3      0          +8.5       0          0       11,236.5     71,002
Macro M6 straps every 4.32 um       fda465b with      GDS        +22.0      0          +7.6       3          0       11,373.2     71,528
                                    M6 at 4.32 um
Power grid from the drop map        fda465b           GDS        +24.4      0          +8.0       0          0       11,374.2     71,525
Final sign-off, clean checkout      6288c41           Sign-off   +28.5      0          +7.4       0          0       11,374.2     71,525
Edge-drop counter and count widths  b2808b0           GDS        +23.6      0          +8.5       1          0       11,284.7     71,337
No never-changing register bits     45fc547           GDS        +16.1      0          +4.9       0          0       11,027.5     69,294
Even row bound, cones rebuilt       409ff46           GDS        +19.7      0          +6.7       0          0       11,090.7     69,751
Cones kept for the clone proof      d812f2d           GDS        +18.2      0          +3.6       0          0       11,072.7     69,641
Whole sign-off, working tree        61e8a4a           Sign-off   +22.2      0          +4.0       0          0       11,072.7     69,641
Release 1.0, clean checkout         bc9e796           Sign-off   +22.2      0          +4.0       0          0       11,072.7     69,641
Chains by clock net, entry gates    7026c58           GDS        +20.9      0          +9.8       1          0       9,989.9      53,874
Scan order keeps repair buffers     79ab23d           GDS        +13.1      0          +10.2      0          0       9,985.9      53,892
Setup margin 15 ps on global routes 7e8c7a2           GDS        +25.7      0          +9.8       0          0       9,988.7      53,879
Whole sign-off, two items failed    124a9d7           Sign-off   +27.9      0          +9.5       0          0       9,988.7      53,879
Two-level attribute gates           e595f4e, working  GDS        +22.6      0          +10.6      1          0       9,991.7      53,987
                                    tree
Power recovery on global routes     e595f4e, working  GDS        +22.7      0          +10.2      1          0       9,991.7      53,987
                                    tree
Gated read selects                  28b718d           GDS        +28.2      0          +9.3       1          0       10,007.5     54,200
Whole sign-off, working tree        20d8e5c           Sign-off   +30.9      0          +8.3       1          0       10,007.5     54,200
Release 1.1, clean checkout         ffc6225           Sign-off   +30.9      0          +8.3       1          0       10,007.5     54,200
ECO, flow timing                    06abf69           ECO        +28.2      0          +9.3       1          0       10,010.3     54,226
Whole sign-off, working tree        f91e550           Sign-off   +30.9      0          +8.3       1          0       10,010.3     54,226
Release 1.2, clean checkout         729daa2           Sign-off   +30.9      0          +8.3       1          0       10,010.3     54,226
Release 1.2 RTL at 625 ps           38520ec           Placement  +9.0       0          +28.8      not run    not run 9,782.2      53,299
Release 1.2 RTL at 625 ps           38520ec           GDS        +24.6      0          +11.9      0          0       10,111.0     55,445
Six stages, first cut               61e0073 with      Placement  -13.3      -49.0      +22.3      not run    not run 9,972.2      53,031
                                    engine edits
Six stages, final cut               88f8acf           GDS        +19.5      0          +11.2      2          0       10,345.7     54,950
Port nets kept from repair          b29cfc1 with      GDS        +22.5      0          +11.5      2          0       10,364.0     55,168
                                    cts edit
Port buffer put back by the ECO     b29cfc1           GDS        +19.5      0          +11.2      2          0       10,345.8     54,951
Pins at release 1.2's positions     50e795d           GDS        +23.4      0          +12.2      2          0       10,331.8     54,729
Vt raised by slack in the ECO       a124eb6           GDS        +17.6      0          +13.0      2          0       10,328.7     54,688
Release 2.0 at 709 ps, clean        024027c           Sign-off   +107.2     0          +12.8      2          0       10,328.7     54,688
checkout
Release 2.0 at 625 ps, clean        024027c           Sign-off   +23.2      0          +12.8      2          0       10,328.7     54,688
checkout
Spares, first layout                b8ee3c3           GDS        +18.9      0          +10.1      0          0       10,505.3     55,978
Spares at 709 ps, working           b8ee3c3           Sign-off   +104.9     0          +9.8       0          0       10,505.3     55,978
Reach pass after legalization       working tree      GDS        +0.6       0          +9.9       1          0       10,597.4     56,611
Spares at 625 ps, working           b8ee3c3           Sign-off   +20.9      0          +9.8       0          0       10,505.3     55,978
tree
Release 2.1 at 709 ps, clean        1c7e768           Sign-off   +104.9     0          +9.8       0          0       10,505.3     55,978
checkout
Release 2.1 at 625 ps, clean        1c7e768           Sign-off   +20.9      0          +9.8       0          0       10,505.3     55,978
checkout
Flag, output gate on the QN of      working tree      ECO        -39.3      -778.8     +10.1      not run    0       10,505.3     55,978
output start
Flag, buffer beside output start    working tree      ECO        +11.3      0          +10.1      not run    0       10,505.3     55,978
Flag, inverter on its INVx3's net,  working tree      ECO        +11.3      0          +10.1      not run    0       10,505.3     55,978
five groups
Flag, three groups                  ebda345           ECO        +11.3      0          +10.1      not run    0       10,505.3     55,978
Release 2.2 at 709 ps, working      22ec9d2           Sign-off   +104.9     0          +9.8       not run    0       10,505.3     55,978
tree
Release 2.2 at 625 ps, working      22ec9d2           Sign-off   +20.9      0          +9.8       not run    0       10,505.3     55,978
tree
Release 2.2 at 625 ps, clean        b96d80b           Sign-off   +20.9      0          +9.8       not run    0       10,505.3     55,978
checkout
Release 2.2 at 709 ps, clean        b96d80b           Sign-off   +104.9     0          +9.8       not run    0       10,505.3     55,978
checkout
Release 3.0, folded RTL             5130198           ECO        +19.2      0          +10.1      3          0       10,512.3     55,987
Early re-phase, one spare pass      ca1cf4e           ECO        +15.3      0          +9.8       0          0       10,532.0     56,210
Spare pass after legalization       3f72177, working  ECO        +17.4      0          +10.0      0          0       10,560.2     56,438
                                    tree
Legal pass, bins of four cells      3f72177, working  ECO        +15.5      0          +9.8       1          0       10,646.7     57,059
                                    tree
Legal pass, half the owner's cells  3f72177, working  ECO        +18.1      0          +10.1      1          0       10,571.3     56,346
                                    tree
Legal pass, SRAM inputs             3f72177, working  ECO        +18.6      0          +10.0      1          0       10,594.9     56,792
                                    tree
Legal pass, SRAM inputs and drivers 3f72177, working  ECO        +18.6      0          +9.9       7          0       10,596.5     56,841
                                    tree
Release 3.0 layout                  9c69efa           ECO        +16.1      0          +9.9       1          0       10,568.0     56,295
Release 3.0 at 709 ps, working tree 135f9f5           Sign-off   +107.2     0          +9.8       1          0       10,568.0     56,295
Release 3.0 at 625 ps, working tree 135f9f5           Sign-off   +23.2      0          +9.8       1          0       10,568.0     56,295
Release 3.0 at 709 ps, clean        c8df0ff           Sign-off   +107.2     0          +9.8       1          0       10,568.0     56,295
checkout
Release 3.0 at 625 ps, clean        c8df0ff           Sign-off   +23.2      0          +9.8       1          0       10,568.0     56,295
checkout
Two engines, first layout           32caae6           Placement  +22.5      0          +19.5      not run    not run
Two engines, first layout           32caae6           Routed     +26.9      0          +9.9       9          0       7,632.3      39,375
Two engines, first layout           32caae6           ECO        +19.9      0          +10.2      9          0       7,633.4      39,406
Two engines, first layout           bd0a64a           Sign-off   +23.4      0          +5.8       9          0       7,633.4      39,406
Two engines, spare fix              1e482d9           ECO        +19.9      0          +9.7       6          0       7,644.4      39,498
Two engines, spare fix, record      715d5bd           Sign-off   +24.9      0          +9.4       6          0       7,644.4      39,498
Release 3.1 at 709 ps, clean        7d4bb21           Sign-off   +107.2     0          +9.8       1          0       10,568.0     56,295
checkout
Release 3.1 at 625 ps, clean        7d4bb21           Sign-off   +23.2      0          +9.8       1          0       10,568.0     56,295
checkout
Release 3.1 two engines, clean      7d4bb21           Sign-off   +24.9      0          +9.4       6          0       7,644.4      39,498
checkout
=================================== ================= ========== ========== ========== ========== ========== ======= ============ ========
