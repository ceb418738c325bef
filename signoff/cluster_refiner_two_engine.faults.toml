# Planted faults of the project's own checks on the two-engine layout. Each build damages the copy's
# own file of the two-engine build in place, so that the same command passes on the clean copy and
# fails on the damaged one.

[[fault]]
name = "keepout_cell"
build = "make BUILD=two_engine fault-keepout_cell && cp build/two_engine/checks/faults/keepout_cell/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-floorplan"
says = "FAIL cells in the keep-out: 1"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "macro_mirror"
build = "make BUILD=two_engine fault-macro_mirror && cp build/two_engine/checks/faults/macro_mirror/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-floorplan"
says = "FAIL macros wrongly oriented or facing no logic: 1"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "pin_side"
build = "make BUILD=two_engine fault-pin_side && cp build/two_engine/checks/faults/pin_side/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-floorplan"
says = "FAIL pins off their side: 1"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "ahb_pin"
build = "make BUILD=two_engine fault-ahb_pin && cp build/two_engine/checks/faults/ahb_pin/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-floorplan"
says = "FAIL north pins outside the AHB gap from"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "die_outline"
build = "make BUILD=two_engine fault-die_outline && cp build/two_engine/checks/faults/die_outline/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-floorplan"
says = "FAIL die from (0, 0) to (183.6, 120.96) um, the build's settings give (0, 0) to (181.44, 120.96) um"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "signal_layer"
build = "make BUILD=two_engine fault-signal_layer && cp build/two_engine/checks/faults/signal_layer/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-floorplan"
says = "FAIL signal wires and vias above M7: 1"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "scan_end"
build = "make BUILD=two_engine fault-scan_end && cp build/two_engine/checks/faults/scan_end/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-floorplan"
says = "FAIL chains ending on a synchronizer's first stage: 1"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "slvt_cells"
build = "make BUILD=two_engine fault-slvt_cells && cp build/two_engine/checks/faults/slvt_cells/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-slvt"
says = "is over the limit of 35%"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "fanout_loads"
build = "make BUILD=two_engine fault-fanout_loads && cp build/two_engine/checks/faults/fanout_loads/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-fanout"
says = "over: g_engine[0].u_engine/late_weights[0]"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "spare_group"
build = "make BUILD=two_engine fault-spare_group && cp build/two_engine/checks/faults/spare_group/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-spares"
says = "FAIL slot_timer cells in its region beyond 10 um of a complete group"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "spare_output"
build = "make BUILD=two_engine fault-spare_output && cp build/two_engine/checks/faults/spare_output/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-spares"
says = "FAIL spare outputs driving logic: 1"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "spare_enable"
build = "make BUILD=two_engine fault-spare_enable && cp build/two_engine/checks/faults/spare_enable/cluster_refiner.def build/two_engine/flow/place/cluster_refiner.def"
command = "make BUILD=two_engine check-spares"
says = "FAIL spare flops off the tie net, clock, scan enable or chain: 1"
needs = ["build/two_engine/flow/place/cluster_refiner.def", "build/two_engine/flow/place/cluster_refiner.odb"]

[[fault]]
name = "stage_spread"
build = "make BUILD=two_engine fault-stage_spread && cp build/two_engine/checks/faults/stage_spread/cluster_refiner.odb build/two_engine/flow/place/cluster_refiner.odb"
command = "make BUILD=two_engine check-balance"
says = "check-balance: FAIL"
needs = ["build/two_engine/flow/place/cluster_refiner.odb", "build/two_engine/flow/place/cluster_refiner.def"]

[[fault]]
name = "scan_hold"
build = "make BUILD=two_engine fault-scan_hold && cp build/two_engine/checks/faults/scan_hold/cluster_refiner.odb build/two_engine/eco/route/cluster_refiner.odb"
command = "make BUILD=two_engine hold-report"
says = "hold-report: FAIL: "
needs = ["build/two_engine/eco/route/cluster_refiner.odb", "build/two_engine/flow/cts/cluster_refiner.odb"]

[[fault]]
name = "route_gate"
build = "sed -i 's/get_ports scan_en\\]/get_ports scan_enable]/' constraints/func.sdc && grep -q 'get_ports scan_enable\\]' constraints/func.sdc"
command = "make BUILD=two_engine route-gate"
says = "FAIL unmatched constraints: 1"
needs = ["build/two_engine/eco/route/cluster_refiner.odb", "build/two_engine/eco/route/cluster_refiner.spef", "build/two_engine/eco/route/route.log", "build/two_engine/eco/reports/route.drc.rpt"]

[[fault]]
name = "scan_sim"
build = "make BUILD=two_engine fault-scan_sim && cp build/two_engine/checks/faults/scan_sim/cluster_refiner.v build/two_engine/eco/route/cluster_refiner.v"
command = "make BUILD=two_engine scan-sim"
says = "chain 3: 2 flops wrong in some pass"
needs = ["build/two_engine/eco/route/cluster_refiner.v", "build/two_engine/eco/route/cluster_refiner.def"]

[[fault]]
name = "xprop_sim"
build = "make BUILD=two_engine fault-xprop_sim && cp build/two_engine/checks/faults/xprop_sim/rtl/cluster_builder.sv rtl/cluster_builder.sv"
command = "make BUILD=two_engine xprop-sim-rtl"
says = "cluster_valid is unknown"

[[fault]]
name = "xprop_flag"
build = "make BUILD=two_engine fault-xprop_flag && cp build/two_engine/checks/faults/xprop_flag/cluster_builder.sv rtl/cluster_builder.sv"
command = "make BUILD=two_engine xprop-sim-rtl"
says = "cluster_data is unknown"
