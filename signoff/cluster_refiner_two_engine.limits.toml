# Cluster refiner with two engines: the specification's limits

kind = "block"
kit = "asap7"
cells = 82000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeregfile_128x64 = 2.0
fakeram7_256x32 = 2.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.857
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Node input, west
[[timing.port]]
name = "node_*"
modes = ["func"]
input_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Cluster output, east
[[timing.port]]
name = "cluster_*"
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite, north
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every other port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency of a full event, one pair per engine per cycle with two engines, in
# 634.5-cycle slots (SLOT_LENGTH 1,269 at reset)
[[goal]]
figure = "bench_pair_cycles"
max = 564

[[goal]]
figure = "bench_event_latency_cycles"
min = 2538
max = 2538

# Outline of the two-engine build, frozen with release 3.0's RTL: the 3:2 die on the 2.16 um grid
# nearest 64% utilization of its synthesized cells (scan flops included) and macros, 178.20 x 118.80 um
# or 181.44 x 120.96 um for the 6,450 to 7,300 um2 of cells that its trial synthesis gives
[[goal]]
figure = "die_area_um2"
min = 21170.0
max = 21947.5
