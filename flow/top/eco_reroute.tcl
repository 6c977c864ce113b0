# Whole detailed route of the ECO stage's database, in a session of its own
set clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
set block [ord::get_db_block]

set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: whole route, $cleared signal nets cleared"

detailed_route -output_drc $::env(BUILD_DIR)/$::env(STAGE)_drc.rpt -verbose 1
puts "eco: whole route, [drt::detailed_route_num_drvs] markers"
write_db $::env(OUTPUT)
