# SYNTHESIS
set top_module window_engine
set hard_blocks {window_bank}
set abc_target_ps 800                   ;# logic depth for ABC, two thirds of the period

# FLOORPLAN
set macro_halo 1.08                     ;# keep-out around macros and banks, no rows inside
set utilization 0.52
# The banks stand in two rows of two, the south row mirrored so that every bank faces its pins to
# the band between the rows, which holds the top's logic and its register files (a 2:1 die upright).
# Register-file groups: x of the first macro, the band edge that the group stands on, and the
# macros as facing pairs. The pointer files stand at the band's west end, two pairs on each edge,
# beside the lanes that read them; the mask copies face each other on the south edge east of them,
# clear of the bank trunk's south branch at the band's middle.
# The band's middle stays free from the header pins on the west to the completion pins on the east.
set band_macro_groups {
  {10.8 south {pointer0 pointer1 pointer2 pointer3}}
  {10.8 north {pointer4 pointer5 pointer6 pointer7}}
  {80.64 south {mask0 mask1}}
}
set band_macro fakeregfile_128x64       ;# the tallest register file, which sets the band's least height
set band_edge_gap 1.08                  ;# between a group and the bank edge it stands on
set pair_channel 10.8                   ;# between the pin edges of a facing pair
set pair_gap 2.16                       ;# between the back edges of two pairs
set edge_pin_layer M4
set pin_layer M5
set south_pin_layer M7                  ;# the south edge lies under the south banks, open on M7
set pin_edge_gap 1.08
set pin_pitch 0.96
set corner_pin_offset 1.08
# Bump sites on a 50 um grid centred on the die. clk is an M7 pin under the south-west site, the
# package clock bump, and M8 and M9 leave an opening there for the chip's via stack down to it.
set bump_pitch 50.0
# One track wide: the kit allows M7 only at odd multiples of its 32 nm minimum width (rule M7.W.3)
# and at the widths of its width table. The pin takes a column of V7 cuts from above.
set clock_pin_size {0.032 0.384}
set clock_bump_opening 14.0

# POWER GRID
set block_layers {M1 M2 M3 M4 M5 M6}    ;# the banks' own layers, kept clear of the band's grid
set pdn_pin_layer M9
set rail_width 0.018
# M5 straps every 2.7 um. The band's rails reach M5 only at its straps, and a 10.8 um channel between
# two facing register files held one strap at 5.4 um: cells at the channel's ends drew their current
# 3.4 um along the rails. With the clock buffers of the register files and of the tree gathered
# there, the static drop reached 1.803% on VDD and 1.855% on VSS against 1.8%; without those buffers'
# current the channel read 1.05% on VSS. The same routed database with its grid drawn again at 2.7 um read 1.39% and
# 1.60% (worst then at u_bank0), at the same bump map and power.
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.3}
# M7 straps every 2.7 um. Beside M9 they carry the current of the bumps over the banks into the band,
# and they feed each bank's M6 pins, whose drop alone was half the top's share at 10.8 um. The kit's
# width table stops M7 at 0.544 um, so more M7 means more straps: at 5.4 um the static drop was 1.875%
# on VSS at u_bank0's centre against 1.8%, at 2.7 um 1.651% (the routed database's grid drawn again
# at each pitch, same bump map). The top's own signals use about 7% of M7.
set m7_strap {width 0.544 spacing 0.128 pitch 2.7 offset 2.7}
# M8 and M9 carry no signals, so their straps are as wide as the kit allows (2 um) and as close as
# the deck's 1 um spacing for long wires. At 1.6 um every 25 um they gave each net 6.3 ohms a square,
# and spreading the bumps' current over them made four fifths of the top's static drop.
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 5.0}
set m9_strap {width 2.0 spacing 1.0 pitch 6.0 offset 5.0}
# Via arrays between the upper straps are spread out, because pdngen's default cut spacing breaks
# the kit's V6 and V8 spacing rules.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# PLACEMENT
set unconstrained_allowed {}
set tap_distance 25
set test_enables {scan_en test_mode}                 ;# left free in the flow, held by case analysis at sign-off
set repair_max_fanout 32                ;# wider nets' routed wires took far loads over the slew limit
set repair_slew_margin 20               ;# percent; a fanout buffer at 319 ps passed the plain repair
set place_density 0.50
set place_routability_driven 1
set place_padding 1                      ;# sites each side of every cell at detailed placement
set min_routing_layer M2
set max_routing_layer M7
