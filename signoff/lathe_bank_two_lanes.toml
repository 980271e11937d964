include = "signoff/lathe_bank_two_lanes.limits.toml"
name = "lathe_bank-two_lanes"
design = "designs/lathe_bank_two_lanes.json"

[files]
synth = "build/two_lanes/lathe_bank/synth/lathe_bank.v"
def = "build/two_lanes/lathe_bank/final.def"
gds = "build/two_lanes/lathe_bank/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["build/two_lanes/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/two_lanes/src/tb/models/fakeram_256x64.v"]

# modes at 850 MHz, with the specification's uncertainty of 3% of the period
[[mode]]
name = "func"
sdc = ["constraints/lathe_bank_func.sdc"]
vars = { CLK_PERIOD = "1176.4" }

[[mode]]
name = "shift"
sdc = ["constraints/lathe_bank_shift.sdc"]

# port budgets: every bank port is registered inside the bank
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_pct = [0, 60]

[[timing.port]]
name = "req_*"
input_pct = [0, 60]

[[timing.port]]
name = "cmd_*"
input_pct = [0, 60]

[[timing.port]]
name = "sts_*"
output_pct = [0, 55]

[[timing.port]]
name = "rsp_*"
output_pct = [0, 55]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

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
