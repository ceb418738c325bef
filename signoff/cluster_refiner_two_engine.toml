# Cluster refiner sign-off with two engines, the derivative's function checks
include = ["signoff/cluster_refiner_two_engine.limits.toml"]
design = "design_two_engine.json"

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

# The guard bench counts for coverage and mutants, as in the four-engine configurations. The
# 400-cycle bench is left out, because two engines need a SLOT_LENGTH of at least 1,150.
[[extra_bench]]
top = "guard_tb"
files = ["tests/guard/guard_tb.sv"]
