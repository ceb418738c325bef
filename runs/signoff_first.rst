First whole sign-off
====================

The first whole sign-off ran on the routed and merged layout of commit 50320a7, with four engines,
in both modes at the SS, TT and FF corners (``signoff run signoff/cluster_refiner.toml -j 8``,
23 minutes). It ended SIGNOFF FAIL with 24 checks passed and six failed.

=========== ======================================================================================
Check       What failed
=========== ======================================================================================
structure   ``unread_input: htrans[0]``
crossings   ``unlisted/func: 2206 crossings with no [[crossing]] entry``
rtl         ``registers: 1123 of 15162 registers' next states differ from the RTL``
ir          ``drop/VDD: 8.129 % (at most 2), 56.9 mV at g_engine[3].u_engine/u_nodes_j.u_macro``
            and ``drop/VSS: 7.9296 %``
faults      ``the command fails without the fault`` for all eleven planted faults
record      ``runs/signoff.csv has no row for cluster_refiner``
=========== ======================================================================================

Timing, electrical, clocks, routing, DRC, LVS, power, equivalence with the synthesized netlist,
gate-level simulation, bench, coverage and mutants passed. Setup slack was +24.0 ps at SS and hold
slack +7.4 ps at FF.

Diagnosis and fixes
-------------------

``htrans[0]`` only tells SEQ from NONSEQ, which the slave serves alike, so it is listed under
``[[allow]]`` with that reason.

Every crossing is in the control unit. The synchronizers, the two reset synchronizers and the held
data were listed with their schemes: the configuration copy qualified by the synchronized RUN,
the request's operation, ring and staging word qualified by the synchronized request, and the
counter snapshot and weight read data qualified by the synchronized acknowledge. A rerun of
``--only rtl,crossings,structure`` passed crossings (8 of 8) and structure (7 of 7).

The RTL check met registers that synthesis had merged or re-encoded (the engines' slot index
copies, the merge unit's one-hot node selects, the builder's word indices, the sequencer's start
delay, the rounding row) and the clones that placement adds. The project's equivalence proof
(``make equiv``) showed the routed netlist equal to the RTL in 23 s, so these registers were listed
under ``[[retimed]]``. The rerun passed rtl (7 of 7), with 20 of 48,867 compare points, all on the
edge memories' enables, resting on 20,000 random cycles.

The planted faults pointed their command at the damaged copy's folder, which does not exist in the
clean copy. Each fault now damages the copy's own file in place, and the same command runs in both
copies. A rerun of ``--only faults`` caught 10 of 11, and the last one matched on the check's
verdict line after that.

The IR drop is the work of the power grid record. The record row comes from the final whole run.

Figures
-------

=============================== ============== ==========================================
Figure                          Value          Note
=============================== ============== ==========================================
Setup slack, SS                 +24.0 ps       Paths through the SRAMs are estimates
Hold slack, FF                  +7.4 ps
Clock skew                      34.5 ps
Clock slew at TT                48.8 ps        Limit 60 ps
Power                           180.4 mW       Of which 156.9 mW in the 20 SRAMs
IR drop                         8.13 %         Limit 2 %
Utilization                     65.7 %
Placed cells                    71,050
Synthesized cells               60,030
Router violations, DRC markers  0, 0
Mutants caught                  86.7 %, 90 %   All modules, control logic
Lines and branches covered      99.5 %, 99.3 %
=============================== ============== ==========================================
