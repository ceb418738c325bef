# Cluster refiner, 1.6 GHz grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full-rate macro power of the 1.41 GHz grade, scaled by 1.6 / 1.41
[power.macro_mw]
fakeram7_64x256 = 4.54
fakeregfile_128x64 = 2.27
fakeram7_256x32 = 2.27

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625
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

# Throughput and latency of a full event in core_clk cycles, one pair per engine per cycle with four
# engines, in the grade's 400-cycle slots (SLOT_LENGTH 800)
[[goal]]
figure = "bench_pair_cycles"
max = 282

[[goal]]
figure = "bench_event_latency_cycles"
min = 1600
max = 1600

# Outline of the 1.41 GHz grade, so that the block drops into the same place
[[goal]]
figure = "die_area_um2"
min = 36279.0
max = 36280.5
