# Center utilization, added to the stage report
# The center runs from the east edge of u_tile_w0 to the west edge of u_tile_e0, channels
# included, over the core's height. Cells count when they lie wholly inside it, fill aside.
set block [ord::get_db_block]
set core [$block getCoreArea]
set center_x0 [[[$block findInst u_tile_w0] getBBox] xMax]
set center_x1 [[[$block findInst u_tile_e0] getBBox] xMin]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $center_x0 || [$box xMax] > $center_x1} continue
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set center_area [expr {double($center_x1 - $center_x0) * [$core dy]}]
set stream [open $::env(BUILD_DIR)/$::env(STAGE).rpt a]
puts $stream "center utilization [format %.1f [expr {100 * $used / $center_area}]] %"
close $stream
