include = "signoff/window_engine.limits.toml"
name = "window_engine"
design = "eco/window_engine.json"

[files]
synth = "build/eco/synth/synth.v"
odb = "build/eco/window_engine/final.odb"
gds = "build/eco/window_engine/final.gds"

# The deck does not measure the gaps between line ends on adjacent M5 and M7 tracks, nor those at
# corners on M8 and M9; the own deck measures them (see the script).
[decks]
own = ["scripts/checks/line_ends.drc"]

# RELEASE 1.1 START
# The ECO changes only the completion port's bit 32 and the TAP's IDCODE capture. Its new cells are
# placed in free sites, so every start cell keeps its place, and the two new registers join an
# existing clock leaf.
[frozen]
start = "build/window_engine/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_73078__7715",
  "u_completion_port.cpl_data[32]$_SDFFE_PN0P_",
  "u_completion_port.skid_data[32]$_DFFE_PP_",
]
reason = "_73078__7715 is the tie cell that drove cpl_data[32] at 0 and is removed; cpl_data[32] and skid_data[32] are the new registers of the last-release flag, clocked from an existing leaf"

# ECO FIGURES
# Set from the patch's cone before the run: 12 cells for bit 32 (two registers, the count-of-one
# decode and copies of bit 64's output and skid gates), 39 for the IDCODE capture (22 tie cells, 13
# gates on the changed bits and 4 of capture decode), the tie cell of cpl_data[32] removed, and the
# cone's 76 nets routed again. The first run, on a copy of release 1.1's build, also rerouted 20
# neighbouring nets that the router ripped up while it cleared its markers around the new wires, so
# the bound on nets routed again is 96.
[[goal]]
figure = "cells_added"
max = 51

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 96

# NEW BIT
# The bench must fail with bit 32 of the release record stuck at either value.
[[fault]]
name = "last_flag_stuck_0"
build = '''sed -i "s/record\[LAST_BIT\] = expand_left == 6'd1;/record[LAST_BIT] = 1'b0;/" build/eco/src/rtl/top/completion_port.sv'''
fails = "bench"

[[fault]]
name = "last_flag_stuck_1"
build = '''sed -i "s/record\[LAST_BIT\] = expand_left == 6'd1;/record[LAST_BIT] = 1'b1;/" build/eco/src/rtl/top/completion_port.sv'''
fails = "bench"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/window_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/window_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/window_engine_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/window_engine_bist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "window_bank"
lef = "build/window_bank/window_bank.lef"
gds = "build/window_bank/final.gds"
lib = { slow = "build/window_bank/window_bank_slow.lib", typical = "build/window_bank/window_bank_typical.lib", fast = "build/window_bank/window_bank_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "window_bank/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after synthesis, each into one bank chain. The banks' scan inputs, wired to the scan_in ports in the RTL and to the lockup latches in the layout, are held at 0, since no bank flop takes them while scan_en is 0"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches end every chain segment that crosses into a bank or between tck and clk"

[[allow]]
what = "constant_output"
names = [
  "cpl_data[95]", "cpl_data[87]", "cpl_data[86]", "cpl_data[85]", "cpl_data[84]", "cpl_data[83]", "cpl_data[82]", "cpl_data[81]",
  "cpl_data[80]", "cpl_data[63]", "cpl_data[62]", "cpl_data[61]", "cpl_data[60]", "cpl_data[59]", "cpl_data[58]", "cpl_data[57]",
  "cpl_data[56]", "cpl_data[55]", "cpl_data[54]", "cpl_data[53]", "cpl_data[52]", "cpl_data[51]", "cpl_data[50]", "cpl_data[49]",
  "cpl_data[48]", "cpl_data[47]", "cpl_data[46]", "cpl_data[45]", "cpl_data[44]", "cpl_data[43]", "cpl_data[42]", "cpl_data[41]",
  "cpl_data[40]", "cpl_data[39]", "cpl_data[38]", "cpl_data[37]", "cpl_data[36]", "cpl_data[35]", "cpl_data[34]", "cpl_data[33]",
]
reason = "the Interface document (section Completion record) holds every bit that no record kind uses at 0: bit 95, bits 87 to 80 and bits 63 to 33"

[[allow]]
what = "unread_input"
names = ["hdr0_data[80]", "hdr0_data[81]", "hdr1_data[80]", "hdr1_data[81]"]
reason = "header bits 81 and 80 are ignored in every packet kind (Interface document, section Header packet)"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizer passes the pin straight through, so the tester holds it as a static input"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserts on the synchronizer's clear pins and is released through its two stages"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["shift", "capture"]
reason = "in test mode the TAP's reset synchronizer passes the pin straight through, so the tester holds it as a static input"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "asserts on the TAP reset synchronizer's clear pins and is released through its two stages on tck"

[[crossing]]
scheme = "other"
from = ["scan_lockup_13"]
to = ["u_bank3.scan_in"]
reason = "the chain that holds the TAP's tck flops enters bank 3 through a DLLx1 lockup latch, and moves data only while scan_en selects the scan inputs in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller*bist_request*"]
reason = "the BIST request is a level from the TAP, taken into clk by a 2-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_controller*status_done*"]
reason = "the BIST done flag is a level, taken into tck by a 2-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist_controller*status_fields*"]
reason = "the status fields are held while done is high and captured by the TAP only once the synchronized done flag is high"

# POWER
# Bump sites lie on a 50 um grid centred on the die, 3 wide and 6 tall. The south-west site carries the clock, and
# the other 17 alternate VDD and VSS like a checkerboard, except that the site east of the clock takes VSS, the
# clock site's net, so that VSS stays near the south-west bank (nine VSS, eight VDD). Each bump feeds every M9 strap of its net
# under its 12 um pad at three points. The lists below are written by scripts/bump_sources.tcl
# (make bump-sources) from the top's database, and must be written again whenever the die or the
# M9 straps move.
[power]
sources.VDD = [
  ["M9", 32.000, 74.520], ["M9", 26.000, 74.520], ["M9", 32.000, 80.520],
  ["M9", 26.000, 80.520], ["M9", 32.000, 86.520], ["M9", 26.000, 86.520],
  ["M9", 128.000, 74.520], ["M9", 122.000, 74.520], ["M9", 128.000, 80.520],
  ["M9", 122.000, 80.520], ["M9", 128.000, 86.520], ["M9", 122.000, 86.520],
  ["M9", 80.000, 124.520], ["M9", 74.000, 124.520], ["M9", 80.000, 130.520],
  ["M9", 74.000, 130.520], ["M9", 80.000, 136.520], ["M9", 74.000, 136.520],
  ["M9", 32.000, 174.520], ["M9", 26.000, 174.520], ["M9", 32.000, 180.520],
  ["M9", 26.000, 180.520], ["M9", 32.000, 186.520], ["M9", 26.000, 186.520],
  ["M9", 128.000, 174.520], ["M9", 122.000, 174.520], ["M9", 128.000, 180.520],
  ["M9", 122.000, 180.520], ["M9", 128.000, 186.520], ["M9", 122.000, 186.520],
  ["M9", 80.000, 224.520], ["M9", 74.000, 224.520], ["M9", 80.000, 230.520],
  ["M9", 74.000, 230.520], ["M9", 80.000, 236.520], ["M9", 74.000, 236.520],
  ["M9", 32.000, 274.520], ["M9", 26.000, 274.520], ["M9", 32.000, 280.520],
  ["M9", 26.000, 280.520], ["M9", 32.000, 286.520], ["M9", 26.000, 286.520],
  ["M9", 128.000, 274.520], ["M9", 122.000, 274.520], ["M9", 128.000, 280.520],
  ["M9", 122.000, 280.520], ["M9", 128.000, 286.520], ["M9", 122.000, 286.520],
]
sources.VSS = [
  ["M9", 83.000, 24.520], ["M9", 77.000, 24.520], ["M9", 83.000, 30.520],
  ["M9", 77.000, 30.520], ["M9", 83.000, 36.520], ["M9", 77.000, 36.520],
  ["M9", 131.000, 24.520], ["M9", 125.000, 24.520], ["M9", 131.000, 30.520],
  ["M9", 125.000, 30.520], ["M9", 131.000, 36.520], ["M9", 125.000, 36.520],
  ["M9", 83.000, 74.520], ["M9", 77.000, 74.520], ["M9", 83.000, 80.520],
  ["M9", 77.000, 80.520], ["M9", 83.000, 86.520], ["M9", 77.000, 86.520],
  ["M9", 29.000, 124.520], ["M9", 23.000, 124.520], ["M9", 29.000, 130.520],
  ["M9", 23.000, 130.520], ["M9", 29.000, 136.520], ["M9", 23.000, 136.520],
  ["M9", 131.000, 124.520], ["M9", 125.000, 124.520], ["M9", 131.000, 130.520],
  ["M9", 125.000, 130.520], ["M9", 131.000, 136.520], ["M9", 125.000, 136.520],
  ["M9", 83.000, 174.520], ["M9", 77.000, 174.520], ["M9", 83.000, 180.520],
  ["M9", 77.000, 180.520], ["M9", 83.000, 186.520], ["M9", 77.000, 186.520],
  ["M9", 29.000, 224.520], ["M9", 23.000, 224.520], ["M9", 29.000, 230.520],
  ["M9", 23.000, 230.520], ["M9", 29.000, 236.520], ["M9", 23.000, 236.520],
  ["M9", 131.000, 224.520], ["M9", 125.000, 224.520], ["M9", 131.000, 230.520],
  ["M9", 125.000, 230.520], ["M9", 131.000, 236.520], ["M9", 125.000, 236.520],
  ["M9", 83.000, 274.520], ["M9", 77.000, 274.520], ["M9", 83.000, 280.520],
  ["M9", 77.000, 280.520], ["M9", 83.000, 286.520], ["M9", 77.000, 286.520],
]
