# Cluster refiner sign-off at 1.41 GHz, the specification's grade
include = ["signoff/cluster_refiner.limits.toml", "signoff/cluster_refiner.common.toml", "signoff/cluster_refiner.four_engine.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "709" }

# Power of the logic without the SRAMs, on the main bench's workload at 1.41 GHz
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 24.5
