# CLOCK
set clk_period 1176

# MODE
set scan_en 0

source [file join [file dirname [info script]] window_bank_common.sdc]
