# Line-end gaps on M4 to M9, which the flow's KLayout deck does not measure.
#
# The deck measures the spacing of M4 to M9 by projection: two edges are measured only where one
# faces the other. Two line ends that stand diagonally to each other face nothing, so no gap at a
# short edge's corner is measured. Its rules for line ends on adjacent tracks (M4 to M7, rules S.3
# and S.4) grow each wire by 48 nm before they measure: across the tracks on M4 and M6, which run east
# to west, so that a wire reaches its neighbours' tracks, but along the tracks on M5 and M7, which run
# north to south, where line ends on adjacent tracks still face nothing. This script measures, after
# the ASAP7 design rule manual (M4-M5, M6-M7 and M8-M9 design rules):
#
#   LAYER.S.2e  M4 to M7: a line end (an edge across the routing direction) and another line end
#               closer than 40 nm, by the Euclidean metric, so corner to corner too (rule S.2, 40 nm
#               between two polygons regardless of the edge lengths).
#   LAYER.S.3   M4 to M7: line ends on adjacent tracks closer than 40 nm along the routing direction
#               (rules S.3 and S.4). Two shapes are on adjacent tracks when they are at most the
#               minimum side spacing apart across the tracks (rule S.1: 24 nm on M4 and M5, 32 nm on
#               M6 and M7), as wires on neighbouring tracks of the routing grid are; each shape is grown
#               across the tracks by half that and 1 nm, so that only such neighbours face each other.
#   LAYER.S.5   M6 and M7: two wires on adjacent tracks whose facing sides run in parallel for less than
#               44 nm (rule S.5). The deck measures it among edges under 44 nm that are closer than 25 nm,
#               which finds the wires of adjacent M4 and M5 tracks (24 nm apart) but none of M6 and M7
#               (32 nm apart); this measures the short edges closer than 33 nm on those two layers.
#   LAYER.S.2-3 M8 and M9: an edge shorter than 80 nm closer than 46 nm to another such edge (rule
#               S.3), or closer than 43 nm to a longer edge (rule S.2), by the Euclidean metric.
#
# klayout -b -r scripts/checks/line_ends.drc -rd input=GDS -rd top_cell=NAME -rd report=RDB
#   [-rd threads=N]
# Each rule is a category of the report, with every marker; the caller counts them.

source($input, $top_cell)
report("line-end gaps on M4 to M9", $report)
deep
threads(($threads || 4).to_i)
verbose(false)

m4 = input(40, 0)
m5 = input(50, 0)
m6 = input(60, 0)
m7 = input(70, 0)
m8 = input(80, 0)
m9 = input(90, 0)

# layer, name, horizontal routing, minimum side spacing, line-end spacing
[
  [m4, "M4", true, 24.nm, 40.nm],
  [m5, "M5", false, 24.nm, 40.nm],
  [m6, "M6", true, 32.nm, 40.nm],
  [m7, "M7", false, 32.nm, 40.nm]
].each do |layer, name, horizontal, side, tip|
  # Line ends lie across the routing direction: vertical edges on a horizontal layer.
  angle = horizontal ? 90 : 0
  rule = (tip / 1.nm).round
  layer.edges.with_angle(angle).space(tip, euclidian).output("#{name}.S.2e",
    "#{name} line ends closer than #{rule} nm to another line end, corners included")
  reach = side / 2 + 1.nm
  grown = horizontal ? layer.sized(0, reach) : layer.sized(reach, 0)
  # space measures the gaps inside one polygon (notches) as well as between polygons
  grown.space(tip, projection).with_angle(angle).output("#{name}.S.3",
    "#{name} line ends on adjacent tracks closer than #{rule} nm along the routing direction")
  if side > 24.nm
    # the sides of a wire run along the routing direction
    layer.space(side + 1.nm, projection).with_angle(horizontal ? 0 : 90).with_length(0, 44.nm).output(
      "#{name}.S.5", "#{name} wires on adjacent tracks with a parallel run under 44 nm")
  end
end

[[m8, "M8"], [m9, "M9"]].each do |layer, name|
  short = layer.edges.with_length(0, 80.nm)
  long = layer.edges.with_length(80.nm, nil)
  (short.space(46.nm, euclidian) + short.separation(long, 43.nm, euclidian)).output("#{name}.S.2-3",
    "#{name} edges under 80 nm closer than 46 nm to another or 43 nm to a longer edge")
end
