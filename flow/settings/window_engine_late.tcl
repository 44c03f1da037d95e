# CLOCK TREE
set min_clock_layer M4
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set macro_clock_names {wclk rclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L  ;# two clock pins of 25 fF each
set macro_clock_levels_up 2
set clock_gate_fanout 16                 ;# registers a group clock gate drives before it is cloned
set clock_gate_diameter 30              ;# um, half perimeter of the box of one clone's registers
set clock_gate_master ICGx2_ASAP7_75t_R

# TIMING REPAIR
# Hold keeps 10 ps in hand, since hold inside a bank reads a few ps worse in flat timing.
set setup_margin 10
set hold_margin 10
set port_hold_margin 12                  ;# ps at the ECO, for the flat timing's earlier reference register
set hold_buffer_percent 12                ;# of instances; the area bar (8% of cell area) is checked on its own
set hold_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

# ROUTING
# Over the register files only M6 runs east to west, and the band's M6 and M7 hold few pins, so
# those two layers keep less in reserve for detailed routing.
set route_congestion_iterations 30
set route_congestion_options {-allow_congestion}
# The kit has no antenna rules, so no antenna repair runs.
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set route_setup_repair_options {-skip_buffer_removal}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# BANK TRUNK
set block_clock_pin clk
set clock_delay_buffer BUFx8_ASAP7_75t_L
set clock_balance_steps 40
set clock_balance_tolerance 15          ;# ps between the mean arrivals at the slow corner
set trunk_pin_gap 1.5                   ;# the trunk runs this far under the banks' clock pins
set trunk_repeater_distance 200
set trunk_buffer BUFx16f_ASAP7_75t_L

# ABSTRACT
set abstract_open_layers {}
