include = "signoff/window_bank.limits.toml"
design = "designs/window_bank.json"

[files]
synth = "build/window_bank/synth.v"
odb = "build/window_bank/final.odb"
gds = "build/window_bank/final.gds"

# The deck does not measure the gaps between line ends on adjacent M5 and M7 tracks, nor those at
# corners on M8 and M9; the own deck measures them (see the script).
[decks]
own = ["scripts/checks/line_ends.drc"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/window_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/window_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/window_bank_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/window_bank_bist.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]                     # the top's launch and the strip wire take 65% of the period
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# BENCHES
# A bench on the bank's own pins keeps the rule at the bank pins, BANK_DEPTH + 2 headers outstanding,
# and so fills every entry of the header buffer for each bitmap macro.
[[extra_bench]]
top = "window_bank_tb"
files = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv", "tb/window_bank_tb.sv"]
plusargs = ["+test=fill"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the four chains after synthesis"

