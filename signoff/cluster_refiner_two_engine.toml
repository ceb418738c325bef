# Cluster refiner sign-off with two engines, the derivative's layout at 709 ps
include = ["signoff/cluster_refiner_two_engine.limits.toml", "signoff/cluster_refiner.common.toml",
  "signoff/cluster_refiner_two_engine.faults.toml"]
design = "design_two_engine.json"

[files]
synth = "build/two_engine/flow/synth/cluster_refiner.v"
def = "build/two_engine/eco/route/cluster_refiner.def"
gds = "build/two_engine/eco/final/cluster_refiner.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "709" }

# Hand-off views, committed by make BUILD=two_engine views-commit
[[rebuilt]]
committed = "views/two_engine/cluster_refiner.lef"
built = "build/two_engine/eco/views/cluster_refiner.lef"

[[rebuilt]]
committed = "views/two_engine/cluster_refiner_ss.lib"
built = "build/two_engine/eco/views/cluster_refiner_ss.lib"

[[rebuilt]]
committed = "views/two_engine/cluster_refiner_ff.lib"
built = "build/two_engine/eco/views/cluster_refiner_ff.lib"

[[rebuilt]]
committed = "views/two_engine/cluster_refiner_1410.sdc"
built = "build/two_engine/eco/views/cluster_refiner_1410.sdc"

# Standard cell area, spares included
[[goal]]
figure = "cell_area_um2"
max = 8000

# Power of the logic without the SRAMs, on the main bench's workload in 634.5-cycle slots: the first
# routed layout's 14.30 mW (run record Release 3.1) with 3% added, below the plan's ceiling of 20 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 14.72
