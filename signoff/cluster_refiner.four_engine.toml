# Cluster refiner sign-off of the four-engine layout, which both grades judge: its files, views, area
# goal and planted faults
[files]
synth = "build/flow/synth/cluster_refiner.v"
def = "build/eco/route/cluster_refiner.def"
gds = "build/eco/final/cluster_refiner.gds"

# A third bench for the 1.6 GHz schedule: sustained events at SLOT_LENGTH 800, every word against the
# model, the 1,600-cycle latency and the issue cycles. It runs at each configuration's period.
[[extra_bench]]
top = "slot800_tb"
files = ["model/refiner_model.sv", "tb/refiner_stimulus.sv", "tests/slot800/slot800_tb.sv"]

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
name = "ahb_pin"
build = "make fault-ahb_pin && cp build/checks/faults/ahb_pin/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-floorplan"
says = "FAIL north pins outside the AHB gap from"
needs = ["build/flow/place/cluster_refiner.def", "build/flow/place/cluster_refiner.odb"]

[[fault]]
name = "die_outline"
build = "make fault-die_outline && cp build/checks/faults/die_outline/cluster_refiner.def build/flow/place/cluster_refiner.def"
command = "make check-floorplan"
says = "FAIL die from (0, 0) to (235.44, 155.52) um, the build's settings give (0, 0) to (233.28, 155.52) um"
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
