# DIE
set bank_count 4
set die_aspect 2.0

# STRIP
# The strip is as tall as its tallest macro standing upright, plus a margin to the die's south
# edge and a gap under the banks.
set strip_macro fakeregfile_128x64
set strip_south_margin 0.54
set strip_north_gap 1.08
