# Cluster refiner sign-off, the part that every configuration shares: macros, benches, scan, ports,
# crossings and registers that synthesis re-encodes
patience = 3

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

# A fourth bench: the main bench with white-box checks bound into the design, since two mutants
# change no port. Every rise of an output buffer word's gated clock must come with core_clk high,
# and the merge schedule must have ended at every slot start. It counts for coverage and mutants.
[[extra_bench]]
top = "whitebox_tb"
files = ["model/refiner_model.sv", "tb/refiner_stimulus.sv", "tb/refiner_tb.sv", "tests/whitebox/whitebox_counts.sv",
  "tests/whitebox/buffer_clock_check.sv", "tests/whitebox/merge_schedule_check.sv", "tests/whitebox/slot_record.sv",
  "tests/whitebox/whitebox_tb.sv"]
plusargs = ["+test=small +seed=2", "+test=edges_dropped +seed=12", "+test=sync +seed=5"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement and ordered again by clock net once the clock tree is built"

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
