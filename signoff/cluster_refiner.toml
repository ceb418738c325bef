# Cluster refiner sign-off configuration
include = "signoff/cluster_refiner.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/cluster_refiner.v"
def = "build/flow/route/cluster_refiner.def"
gds = "build/flow/final/cluster_refiner.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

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

# Planted faults of the project's placed-design checks
[[fault]]
name = "keepout_cell"
build = "make fault-keepout_cell"
command = "make check-floorplan CHECK_DIR=build/checks/faults/keepout_cell"
says = "FAIL cells in the keep-out: 1"
needs = ["build/flow/place/cluster_refiner.def"]

[[fault]]
name = "macro_mirror"
build = "make fault-macro_mirror"
command = "make check-floorplan CHECK_DIR=build/checks/faults/macro_mirror"
says = "FAIL macros wrongly oriented or facing no logic: 1"
needs = ["build/flow/place/cluster_refiner.def"]

[[fault]]
name = "pin_side"
build = "make fault-pin_side"
command = "make check-floorplan CHECK_DIR=build/checks/faults/pin_side"
says = "FAIL pins off their side: 1"
needs = ["build/flow/place/cluster_refiner.def"]

[[fault]]
name = "signal_layer"
build = "make fault-signal_layer"
command = "make check-floorplan CHECK_DIR=build/checks/faults/signal_layer"
says = "FAIL signal wires and vias above M7: 1"
needs = ["build/flow/place/cluster_refiner.def"]

[[fault]]
name = "scan_end"
build = "make fault-scan_end"
command = "make check-floorplan CHECK_DIR=build/checks/faults/scan_end"
says = "FAIL chains ending on a synchronizer's first stage: 1"
needs = ["build/flow/place/cluster_refiner.def"]

[[fault]]
name = "slvt_cells"
build = "make fault-slvt_cells"
command = "make check-slvt CHECK_DIR=build/checks/faults/slvt_cells"
says = "is over the limit of 35%"
needs = ["build/flow/place/cluster_refiner.def"]

[[fault]]
name = "route_gate"
build = "make fault-route_gate"
command = "make route-gate GATE_SDC_DIR=build/checks/faults/route_gate"
says = "FAIL unmatched constraints: 1"
needs = ["build/flow/route/cluster_refiner.odb", "build/flow/route/cluster_refiner.spef", "build/flow/route/route.log", "build/flow/reports/route.drc.rpt"]

[[fault]]
name = "scan_sim"
build = "make fault-scan_sim"
command = "make scan-sim SCAN_NETLIST=build/checks/faults/scan_sim/cluster_refiner.v SCAN_OUT=build/checks/faults/scan_sim/run"
says = "chain 3 position 100"
needs = ["build/flow/route/cluster_refiner.v", "build/flow/route/cluster_refiner.def"]

[[fault]]
name = "xprop_sim"
build = "make fault-xprop_sim"
command = "make xprop-sim-rtl XPROP_RTL=build/checks/faults/xprop_sim/rtl XPROP_OUT=build/checks/faults/xprop_sim/run"
says = "cluster_valid is unknown"

[[fault]]
name = "fanout_loads"
build = "make fault-fanout_loads"
command = "make check-fanout CHECK_DIR=build/checks/faults/fanout_loads"
says = "over: g_engine[0].u_engine/late_weights[0]"
needs = ["build/flow/place/cluster_refiner.def"]

[[fault]]
name = "stage_spread"
build = "make fault-stage_spread"
command = "make check-balance CHECK_DIR=build/checks/faults/stage_spread"
says = "worst stage engine 0 layer-1 sums -"
needs = ["build/flow/place/cluster_refiner.odb"]
