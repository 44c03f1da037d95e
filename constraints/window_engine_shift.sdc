# CLOCKS
set clk_period 5000

# The tester drives tck with the clk waveform, so the two are timed as one domain. The chains cross
# between them through lockup latches, which give the crossing half a cycle of hold margin.
set tck_period 5000
set tck_async 0

# MODE
set test_mode 1
set scan_en 1
set bist_mode ""                     ;# shifted like any other flop

# NEIGHBOUR BUDGETS
set header_delay [expr {0.4 * $clk_period}]
set completion_delay [expr {0.4 * $clk_period}]

source [file join [file dirname [info script]] window_engine_common.sdc]
