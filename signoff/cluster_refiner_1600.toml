# Cluster refiner sign-off at 1.6 GHz, the same layout at 625 ps
include = ["signoff/cluster_refiner_1600.limits.toml", "signoff/cluster_refiner.common.toml",
  "signoff/cluster_refiner.four_engine.toml"]
design = "design_1600.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "625" }

# Power of the logic without the SRAMs, on the main bench's workload at 1.6 GHz
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 27.9
