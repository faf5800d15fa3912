kind = "block"
kit = "asap7"
cells = 40000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 4.0

[[goal]]
figure = "die_area_um2"
max = 14300
