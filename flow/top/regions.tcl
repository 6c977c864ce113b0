# Fences for the level-2 compare nodes and the launch copies
# Each stands at the center's edge on its side, as the plan places them. Left to the timing-driven
# placer, the east level-2 node spread over 300 um and the level-1 nodes drifted toward the center,
# which pulled both tiles' result buses over the tiles nearer the center and crowded M6 there.
# With level 2 held at the edge, each level-1 node settles where its pair's results meet.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc edge {tile side} {
  set box [[[ord::get_db_block] findInst $tile] getBBox]
  return [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
}
set channel [ord::microns_to_dbu $::env(CHANNEL_WIDTH)]
set center_x0 [expr {[edge u_tile_w0 east] + $channel}]
set center_x1 [expr {[edge u_tile_e0 west] - $channel}]

# Results enter below the tiles' clock pin, the broadcast leaves above it.
set results_top [ord::microns_to_dbu 50]
set broadcast_bottom [ord::microns_to_dbu 50]
set edge_width [ord::microns_to_dbu 14]

# group, clock gates, fence
set fences [list \
  node_west {u_compare_tree.u_node_west.*} [list $center_x0 [$core yMin] [expr {$center_x0 + $edge_width}] $results_top] \
  node_east {u_compare_tree.u_node_east.*} [list [expr {$center_x1 - $edge_width}] [$core yMin] $center_x1 $results_top] \
  launch_west {u_block_reader.u_launch_west.*} \
    [list $center_x0 $broadcast_bottom [expr {$center_x0 + $edge_width}] [$core yMax]] \
  launch_east {u_block_reader.u_launch_east.*} \
    [list [expr {$center_x1 - $edge_width}] $broadcast_bottom $center_x1 [$core yMax]]]

set grouped {}
foreach {name gates box} $fences {
  # registers behind the group's clock gates
  set gate_cells [get_cells -filter "ref_name =~ ICG*" $gates]
  if {[llength $gate_cells] != 2} {
    error "fence $name: [llength $gate_cells] clock gates match $gates"
  }
  set registers {}
  foreach gate $gate_cells {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] -filter "direction == input"] {
      lappend registers [get_cells -of_objects $pin]
    }
  }

  # the group's stall copy, and for a compare node the logic in front of its registers
  set stall [get_cells -quiet [string map {.* .stall_reg} $gates]]
  if {![llength $stall]} {
    set stall [get_cells [string map {u_launch_ stall_ .* _reg} $gates]]
  }
  set members [concat $gate_cells $registers $stall]
  set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
  set enable_pins [get_pins -of_objects $gate_cells -filter "lib_pin_name == ENA"]
  set cone {}
  if {[string match node_* $name]} {
    set cone [get_fanin -flat -only_cells -to [concat $data_pins $enable_pins]]
  }
  foreach cell $cone {
    set master [get_property $cell ref_name]
    if {[regexp {^(SDFH|DFFASR|ICG|TIE)} $master]} continue
    lappend members $cell
  }

  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell $members {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $grouped [$inst getName]]} continue
    dict set grouped [$inst getName] $name
    $group addInst $inst
    incr count
  }
  puts "fence $name: $count cells in ([format %.1f [ord::dbu_to_microns $x0]] [format %.1f [ord::dbu_to_microns $y0]])\
    ([format %.1f [ord::dbu_to_microns $x1]] [format %.1f [ord::dbu_to_microns $y1]])"
}
