# CLOCK
set clk_period 1176

# MODE
# The bank selects its BIST engine by its own state, so both the BIST and the functional paths
# are timed here as in func.
set scan_en 0

source [file join [file dirname [info script]] window_bank_common.sdc]
