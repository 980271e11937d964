kind = "block"
kit = "asap7"
cells = 34000

# static drop: the top's share of 3% per rail, the bank has 1.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.0353]

# register ring
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west requests
[[timing.port]]
name = "req_valid*"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_data*"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_ready*"
modes = ["func"]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east features
[[timing.port]]
name = "feat_*"
modes = ["func"]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_id*"
modes = ["func"]
input_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency
[[goal]]
figure = "bench_lookups_per_100_cycles"
min = 800

[[goal]]
figure = "bench_accumulates_per_100_cycles"
min = 400

[[goal]]
figure = "bench_sweep_entries_per_100_cycles"
min = 100

[[goal]]
figure = "bench_max_lookup_latency_max_cycles"
max = 11

[[goal]]
figure = "lookup_latency_spread_cycles"
value = "bench_max_lookup_latency_max_cycles - bench_min_lookup_latency_min_cycles"
max = 0

# outline from the banks, channels under 12 um and the strips, fixed by the derivative's first placement
[[goal]]
figure = "die_area_um2"
max = 270200
