# CLOCK
set clk_period 5000

# MODE
set scan_en 1

source [file join [file dirname [info script]] window_bank_common.sdc]
