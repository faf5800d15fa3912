kind = "block"
kit = "asap7"
cells = 47000

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "host_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "chan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "lane_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 3.0

[[goal]]
figure = "bench_reads_per_kcycle"
min = 950

[[goal]]
figure = "die_area_um2"
max = 96500
