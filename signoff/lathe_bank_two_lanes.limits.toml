kind = "block"
kit = "asap7"
cells = 64000

# static drop: the bank's share of 3% per rail, the top has 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.0353]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at 54% utilization, fixed by the derivative's first placement
[[goal]]
figure = "die_area_um2"
min = 25400
max = 25850
