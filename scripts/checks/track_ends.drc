# Line ends and short parallel runs on adjacent tracks of M4 to M9, measured where the flow's KLayout
# deck does not measure them. These are rules that stock blocks break (the technology LEF does not give
# them to the router), so scripts/checks/layout_rules.py counts their gaps in a note and judges none.
#
# The deck's rules for line ends on adjacent tracks (M4 to M7, rules S.3 and S.4) grow each wire by
# 48 nm before they measure: across the tracks on M4 and M6, which run east to west, so that a wire
# reaches its neighbours' tracks, but along the tracks on M5 and M7, which run north to south, where
# line ends on adjacent tracks still face nothing. Its rule for short parallel runs (S.5) measures
# edges under 44 nm that are closer than 25 nm, which finds the wires of adjacent M4 and M5 tracks
# (24 nm apart) but none of M6 and M7 (32 nm apart). Its M8 and M9 spacing rules measure by
# projection. This script measures, after the ASAP7 design rule manual (M4-M5, M6-M7 and M8-M9 design
# rules):
#
#   LAYER.S.3e  M4 to M7: line ends on adjacent tracks closer than 40 nm along the routing direction
#               (rules S.3 and S.4). Two shapes are on adjacent tracks when they are at most the
#               minimum side spacing apart across the tracks (rule S.1: 24 nm on M4 and M5, 32 nm on
#               M6 and M7), as wires on neighbouring tracks of the routing grid are; each shape is grown
#               across the tracks by half that and 1 nm, so that only such neighbours face each other.
#   LAYER.S.5e  M6 and M7: two wires on adjacent tracks whose facing sides run in parallel for less than
#               44 nm (rule S.5): short edges closer than 33 nm along the routing direction.
#   LAYER.S.3e  M8 and M9: an edge shorter than 80 nm closer than 46 nm to another such edge, corner to
#               corner too (rule S.3).
#
# klayout -b -r scripts/checks/track_ends.drc -rd input=GDS -rd top_cell=NAME -rd report=RDB
#   [-rd threads=N]
# Each rule is a category of the report, with every marker; the caller counts them.

source($input, $top_cell)
report("line ends on adjacent tracks of M4 to M9", $report)
deep
threads(($threads || 4).to_i)
verbose(false)

m4 = input(40, 0)
m5 = input(50, 0)
m6 = input(60, 0)
m7 = input(70, 0)
m8 = input(80, 0)
m9 = input(90, 0)

# layer, name, horizontal routing, minimum side spacing
[
  [m4, "M4", true, 24.nm],
  [m5, "M5", false, 24.nm],
  [m6, "M6", true, 32.nm],
  [m7, "M7", false, 32.nm]
].each do |layer, name, horizontal, side|
  # Line ends lie across the routing direction: vertical edges on a horizontal layer.
  angle = horizontal ? 90 : 0
  reach = side / 2 + 1.nm
  grown = horizontal ? layer.sized(0, reach) : layer.sized(reach, 0)
  # space measures the gaps inside one polygon (notches) as well as between polygons
  grown.space(40.nm, projection).with_angle(angle).output("#{name}.S.3e",
    "#{name} line ends on adjacent tracks closer than 40 nm along the routing direction")
  if side > 24.nm
    # the sides of a wire run along the routing direction
    layer.space(side + 1.nm, projection).with_angle(horizontal ? 0 : 90).with_length(0, 44.nm).output(
      "#{name}.S.5e", "#{name} wires on adjacent tracks with a parallel run under 44 nm")
  end
end

[[m8, "M8"], [m9, "M9"]].each do |layer, name|
  layer.edges.with_length(0, 80.nm).space(46.nm, euclidian).output("#{name}.S.3e",
    "#{name} edges under 80 nm closer than 46 nm to another such edge, corners included")
end
