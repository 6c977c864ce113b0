# Global route on M2 to M7, the clock balanced again on its parasitics, then repair
set clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/top/clock_balance.tcl
source $::env(FLOW_DIR)/top/route_capacity.tcl

# test_mode repeaters, while placement parasitics are still the estimate (flow/top/test_mode.tcl)
estimate_parasitics -placement
source $::env(FLOW_DIR)/top/test_mode.tcl
detailed_placement

set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route_over_tiles -verbose -congestion_report_file $::env(BUILD_DIR)/7_1_groute_congestion.rpt
set route_log [utl::teeStringEnd]

# Clock balance on the routed clock nets
# The clock stage prices clock wire at M5's resistance, while the tile tree runs on M6 and M7, so
# on global route parasitics the tile pins came 40 to 55 ps early and the top's registers spread
# over 112 ps at SS (run p11). The clock stage's balance runs again here, with its chains routed
# incrementally after each round.
estimate_parasitics -global_routing
set targets [clock_targets $::env(TILE_INSERTION)]
global_route -start_incremental
balance_clock $targets 4 {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -end_incremental
estimate_parasitics -global_routing
report_balance $targets
puts "clock: $delay_buffers delay buffers"

# repair
# Routed nets come out longer than their global routes, and nothing repairs slew after detailed
# routing: on run p10, 257 pins on long nets passed the 320 ps limit at SS once routed. Repair here
# aims 20% inside the slew and capacitance limits.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Hold repair estimates its delay buffers from their Steiner trees, and the router routes them all
# at the end. With global route parasitics as the source, every buffer reran the incremental router
# over the whole grid: run p13's hold repair, 382 endpoints, made no step in five minutes, and p11's
# stalled for twenty.
global_route -start_incremental
est::set_parasitics_src placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/7_1_groute_congestion.rpt
append route_log [utl::teeStringEnd]
foreach {line overflow} [regexp -all -inline {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_log] {}
check_placement -verbose
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/common/check_supply.tcl
write_db $::env(OUTPUT)

source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/report.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl
