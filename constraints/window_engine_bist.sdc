# CLOCKS
set clk_period 1176
set tck_period 20000
set tck_async 1

# MODE
set test_mode 0
set scan_en 0
set bist_mode 1

# NEIGHBOUR BUDGETS
set header_delay 530
set completion_delay 590

source [file join [file dirname [info script]] window_engine_common.sdc]
