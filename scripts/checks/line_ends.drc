# Line-end gaps on M4 to M9 that the flow's KLayout deck does not measure, in rules that stock blocks
# do not break.
#
# The deck measures the spacing of M4 to M9 by projection: two edges are measured only where one
# faces the other. Two line ends that stand diagonally to each other face nothing, so no gap at a
# short edge's corner is measured. This script measures those gaps by the Euclidean metric, after the
# ASAP7 design rule manual (M4-M5, M6-M7 and M8-M9 design rules):
#
#   LAYER.S.2e  M4 to M7: a line end (an edge across the routing direction) and another line end
#               closer than 40 nm, corner to corner too (rule S.2, 40 nm between two polygons
#               regardless of the edge lengths).
#   LAYER.S.1e  M8 and M9: two edges of 80 nm or more closer than 40 nm, corner to corner too (rule
#               S.1), as the long sides of two line ends that stand diagonally to each other are.
#   LAYER.S.2e  M8 and M9: an edge shorter than 80 nm closer than 43 nm to a parallel edge of 80 nm or
#               more, corner to corner too (rule S.2).
#
# KLayout measures two edges only where they meet at less than 90 degrees, so edges at right angles
# are not paired; the corners of two diagonal line ends are measured by their parallel edges.
#
# The line-end rules of adjacent tracks (S.3 to S.5 of M4 to M7, S.3 of M8 and M9) are rules that
# stock blocks break; scripts/checks/track_ends.drc measures them.
#
# klayout -b -r scripts/checks/line_ends.drc -rd input=GDS -rd top_cell=NAME -rd report=RDB
#   [-rd threads=N]
# The sign-off configurations run it as an own deck; scripts/checks/layout_rules.py runs it too.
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

# layer, name, horizontal routing
[[m4, "M4", true], [m5, "M5", false], [m6, "M6", true], [m7, "M7", false]].each do |layer, name, horizontal|
  # Line ends lie across the routing direction: vertical edges on a horizontal layer.
  layer.edges.with_angle(horizontal ? 90 : 0).space(40.nm, euclidian).output("#{name}.S.2e",
    "#{name} line ends closer than 40 nm to another line end, corners included")
end

[[m8, "M8"], [m9, "M9"]].each do |layer, name|
  short = layer.edges.with_length(0, 80.nm)
  long = layer.edges.with_length(80.nm, nil)
  long.space(40.nm, euclidian).output("#{name}.S.1e",
    "#{name} edges of 80 nm or more closer than 40 nm, corners included")
  short.separation(long, 43.nm, euclidian).output("#{name}.S.2e",
    "#{name} edges under 80 nm closer than 43 nm to a parallel edge of 80 nm or more, corners included")
end
