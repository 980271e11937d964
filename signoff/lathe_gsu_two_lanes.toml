include = "signoff/lathe_gsu_two_lanes.limits.toml"
name = "lathe_gsu-two_lanes"
design = "designs/lathe_gsu_two_lanes.json"

[files]
synth = "build/two_lanes/lathe_gsu/synth/lathe_gsu.v"
def = "build/two_lanes/lathe_gsu/final.def"
gds = "build/two_lanes/lathe_gsu/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["build/two_lanes/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/two_lanes/src/tb/models/fakeram_256x64.v"]

# the derivative's bank, by its views and the sign-off run of its own GDS
[[macro]]
name = "lathe_bank"
lef = "build/two_lanes/lathe_bank/views_routed/lathe_bank.lef"
gds = "build/two_lanes/lathe_bank/final.gds"
report = "build/signoff/lathe_bank-two_lanes/report.json"
lib = { slow = "build/two_lanes/lathe_bank/views_routed/lathe_bank_ss.lib", typical = "build/two_lanes/lathe_bank/views_routed/lathe_bank_tt.lib", fast = "build/two_lanes/lathe_bank/views_routed/lathe_bank_ff.lib" }

# modes at 850 MHz, with the specification's uncertainty of 3% of the period
[[mode]]
name = "func"
sdc = ["constraints/lathe_gsu_func.sdc"]
vars = { CLK_PERIOD = "1176.4" }

[[mode]]
name = "shift"
sdc = ["constraints/lathe_gsu_shift.sdc"]

# port budgets beside the specification's
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan chains, idle in the functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]

# functional ports while the chains shift, with their functional shares
[[timing.port]]
name = "req_valid*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "req_data*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "req_ready*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "feat_*"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = "ring_id*"
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0, 45]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
stages = 3
reason = "each reset enters a three-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.request"]
reason = "the command request enters a two-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.busy", "u_sequencer.ack", "core_reset_n"]
reason = "busy, acknowledge and the core reset state enter two-flop synchronizers in the ring station"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.held_words", "u_ring_station.held_index", "u_ring_station.held_code", "u_ring_station.held_discard"]
reason = "the held operand set is loaded with the request and captured by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.words"]
reason = "the returned entry words are written with the acknowledge and copied by the ring on the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# the workload at the derivative's period
[power]
workload = "test=workload +period_ns=1.1764"


# the 850 MHz target
[[goal]]
figure = "period_ns"
max = 1.1765
