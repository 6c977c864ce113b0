# Global route on the tile's layers, with repair on its parasitics
set clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl

# Pin access crowds M2 and M3, and the detailed router spends most of its time there, so the
# global router is pushed up to the emptier layers.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/7_1_groute_congestion.rpt
set route_log [utl::teeStringEnd]

# repair
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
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
