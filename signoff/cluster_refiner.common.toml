# Cluster refiner sign-off, the part that both grades share: one layout, netlist and set of views
patience = 3

[files]
synth = "build/flow/synth/cluster_refiner.v"
def = "build/eco/route/cluster_refiner.def"
gds = "build/eco/final/cluster_refiner.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

# A second bench for the guard rule of the interface document. It counts for coverage and mutants,
# and not at a release, where the main bench stands alone.
[[extra_bench]]
top = "guard_tb"
files = ["tests/guard/guard_tb.sv"]

# A third bench for the 1.6 GHz schedule: sustained events at SLOT_LENGTH 800, every word against the
# model, the 1,600-cycle latency and the issue cycles. It runs at each configuration's period.
[[extra_bench]]
top = "slot800_tb"
files = ["model/refiner_model.sv", "tb/refiner_stimulus.sv", "tests/slot800/slot800_tb.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement and ordered again by clock net once the clock tree is built"

# Hand-off views, committed by make views-commit
[[rebuilt]]
committed = "views/cluster_refiner.lef"
built = "build/eco/views/cluster_refiner.lef"

[[rebuilt]]
committed = "views/cluster_refiner_ss.lib"
built = "build/eco/views/cluster_refiner_ss.lib"

[[rebuilt]]
committed = "views/cluster_refiner_ff.lib"
built = "build/eco/views/cluster_refiner_ff.lib"

[[rebuilt]]
committed = "views/cluster_refiner_1410.sdc"
built = "build/eco/views/cluster_refiner_1410.sdc"

[[rebuilt]]
committed = "views/cluster_refiner_1600.sdc"
built = "build/eco/views/cluster_refiner_1600.sdc"

# Scan ports, and the functional ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "node_*"
modes = ["shift"]
input_ns = [0.0, 0.28]

[[timing.port]]
name = "cluster_*"
modes = ["shift"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

# Standard cell area of the one layout, in the outline of release 1.2
[[goal]]
figure = "cell_area_um2"
max = 11000

# Planted faults of the project's own checks. Each build damages the copy's own file in place, so that the
# same command passes on the clean copy and fails on the damaged one.
[[fault]]
name = "keepout_cell"
build = "make fault-keepout_cell && cp build/checks/faults/keepout_cell/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-floorplan"
says = "FAIL cells in the keep-out: 1"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "macro_mirror"
build = "make fault-macro_mirror && cp build/checks/faults/macro_mirror/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-floorplan"
says = "FAIL macros wrongly oriented or facing no logic: 1"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "pin_side"
build = "make fault-pin_side && cp build/checks/faults/pin_side/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-floorplan"
says = "FAIL pins off their side: 1"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "signal_layer"
build = "make fault-signal_layer && cp build/checks/faults/signal_layer/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-floorplan"
says = "FAIL signal wires and vias above M7: 1"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "scan_end"
build = "make fault-scan_end && cp build/checks/faults/scan_end/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-floorplan"
says = "FAIL chains ending on a synchronizer's first stage: 1"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "slvt_cells"
build = "make fault-slvt_cells && cp build/checks/faults/slvt_cells/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-slvt"
says = "is over the limit of 35%"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "fanout_loads"
build = "make fault-fanout_loads && cp build/checks/faults/fanout_loads/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-fanout"
says = "over: g_engine[0].u_engine/late_weights[0]"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "spare_group"
build = "make fault-spare_group && cp build/checks/faults/spare_group/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-spares"
says = "FAIL slot_timer cells in its region beyond 10 um of a complete group"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "spare_output"
build = "make fault-spare_output && cp build/checks/faults/spare_output/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-spares"
says = "FAIL spare outputs driving logic: 1"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "spare_enable"
build = "make fault-spare_enable && cp build/checks/faults/spare_enable/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-spares"
says = "FAIL spare flops off the tie net, clock, scan enable or chain: 1"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "stage_spread"
build = "make fault-stage_spread && cp build/checks/faults/stage_spread/cluster_refiner.odb build/flow/place/cluster_refiner.odb"
command = "make check-balance"
says = "check-balance: FAIL"
needs = ["build/flow/place/cluster_refiner.odb", "build/flow/place/cluster_refiner.def"]

[[fault]]
name = "scan_hold"
build = "make fault-scan_hold && cp build/checks/faults/scan_hold/cluster_refiner.odb build/eco/route/cluster_refiner.odb"
command = "make hold-report"
says = "hold-report: FAIL: "
needs = ["build/eco/route/cluster_refiner.odb", "build/flow/cts/cluster_refiner.odb"]

[[fault]]
name = "route_gate"
build = "sed -i 's/get_ports scan_en\\]/get_ports scan_enable]/' constraints/func.sdc && grep -q 'get_ports scan_enable\\]' constraints/func.sdc"
command = "make route-gate"
says = "FAIL unmatched constraints: 1"
needs = ["build/eco/route/cluster_refiner.odb", "build/eco/route/cluster_refiner.spef", "build/eco/route/route.log", "build/eco/reports/route.drc.rpt"]

[[fault]]
name = "scan_sim"
build = "make fault-scan_sim && cp build/checks/faults/scan_sim/cluster_refiner.v build/eco/route/cluster_refiner.v"
command = "make scan-sim"
says = "chain 3: 2 flops wrong in some pass"
needs = ["build/eco/route/cluster_refiner.v", "build/eco/route/cluster_refiner.def"]

[[fault]]
name = "xprop_sim"
build = "make fault-xprop_sim && cp build/checks/faults/xprop_sim/rtl/cluster_builder.sv rtl/cluster_builder.sv"
command = "make xprop-sim-rtl"
says = "cluster_valid is unknown"

[[fault]]
name = "xprop_flag"
build = "make fault-xprop_flag && cp build/checks/faults/xprop_flag/cluster_builder.sv rtl/cluster_builder.sv"
command = "make xprop-sim-rtl"
says = "cluster_data is unknown"

[[fault]]
name = "pins_compare"
build = "make fault-pins_compare && cp build/checks/faults/pins_compare/cluster_refiner.lef build/eco/views/cluster_refiner.lef"
command = "python3 -B checks/pins_compare.py build/checks/release_2_2/cluster_refiner.lef build/eco/views/cluster_refiner.lef"
says = "pins-compare: FAIL: 1 pin sections differ"
needs = ["build/checks/release_2_2/cluster_refiner.lef", "build/eco/views/cluster_refiner.lef"]

# Netlist structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the slave serves both alike as single word transfers"

# Clock-domain crossings, all inside the control unit
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_control.u_core_reset.u_sync.first_stage"]
reason = "the core reset pin, synchronized by two flops into core_clk"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_control.u_fab_reset.u_sync.first_stage"]
reason = "the fab reset pin, synchronized by two flops into fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core.acknowledge", "u_control.u_core.ready", "u_control.u_run_sync.data_out", "u_control.u_slave.request", "u_control.u_slave.run_request", "u_loader.u_timer.core_idle", "u_loader.u_timer.core_running"]
reason = "levels of the request and acknowledge handshake, RUN and its echo, and the core status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_slave.shift1", "u_control.u_slave.shift2", "u_control.u_slave.threshold", "u_control.u_slave.slot_length"]
to = ["u_control.u_core.shift1", "u_control.u_core.shift2", "u_control.u_core.threshold", "u_control.u_core.slot_length"]
reason = "configuration held static while RUN is 1 or the core is not idle; the core copies it only when it leaves idle on the synchronized RUN, or on leaving its own reset, and arms only if RUN is still 1 four cycles after the copy, so a copy that a fab reset caught is never used"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_slave.request_commit", "u_control.u_slave.request_readback", "u_control.u_slave.request_ring", "u_control.u_slave.g_staging[*].u_word.value"]
reason = "operation, ring and staging word held by the fab side for the whole four-phase request; the core acts on them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core.u_snapshot.value", "g_engine[*].u_engine.u_weights.u_macro.rd_out"]
reason = "counter snapshot and weight read data held by the core until the request is dropped; the fab side copies them only on the synchronized acknowledge"

# Registers that synthesis re-encodes or that placement clones
[[retimed]]
registers = ["g_engine[*].u_engine.output_round", "g_engine[*].u_engine.shift2_local", "g_engine[*].u_engine.slot_index", "u_merge.node_a_hot", "u_merge.node_b_hot", "u_builder.form_index", "u_builder.mask_index", "u_sequencer.lead", "u_loader.u_timer.slot_index", "u_loader.u_timer.slot_start", "u_loader.u_timer.nodes_s3"]
reason = "synthesis re-encodes the rounding row, the one-hot node selects, the builder's word indices and the sequencer's start delay and merges the engines' slot index copies, and placement clones the shift copies and the slot registers; the equivalence tool proves the routed netlist equal to the RTL with the clones merged (make equiv)"
