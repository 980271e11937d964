include = "signoff/lathe_bank.limits.toml"
name = "lathe_bank-discard"
design = "designs/lathe_bank_discard.json"

[files]
synth = "build/discard/lathe_bank/synth/lathe_bank.v"
def = "build/discard/lathe_bank/final.def"
gds = "build/discard/lathe_bank/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["build/discard/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/discard/src/tb/models/fakeram_256x64.v"]

# modes at 850 MHz
[[mode]]
name = "func"
sdc = ["constraints/lathe_bank_func.sdc", "eco/lathe_bank_850.sdc"]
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

# the workload at the revision's period
[power]
workload = "test=workload +period_ns=1.1764"

# functional ECO on the routed 850 MHz layout
[frozen]
start = "build/eco850/lathe_bank/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["discard$_SDFFE_PP0P_"]
reason = "the discard revision adds its registers and their logic to the routed 850 MHz layout, and its repair stages then resize and move cells, so logic and placement are not kept; each register under except is a new sink of the clock tree, on the leaf net that the patched synthesis gives its clock, and adds no clock cell"

# the 850 MHz target
[[goal]]
figure = "period_ns"
max = 1.1765
