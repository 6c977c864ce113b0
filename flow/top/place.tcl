# Repair and detailed placement
source $::env(FLOW_DIR)/common/setup.tcl
estimate_parasitics -placement

# The test clock mux stays as synthesized. Repair cloned it once, and the register block behind
# the clone was clocked by pclk_pin, outside the generated clock pclk that the SDC puts on the
# mux output and its crossing bounds.
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets apb_clock] -filter "direction == output"]]

# electrical repair
# scan_en is held by case analysis, which repair_design leaves alone, so its 7,000 loads are buffered
# with the case lifted for this one step.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
detailed_placement
estimate_parasitics -placement

# setup repair at SS
# We repair to 20 ps of positive slack, which the clock tree and the routed parasitics usually take.
repair_timing -setup -setup_margin 20 -repair_tns 100
# improve_placement is left out: it moves cells out of their fences.
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/common/check_supply.tcl
write_db $::env(OUTPUT)

source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/report.tcl

# congestion estimate, not kept
# Five rounds of rip-up show where the router will struggle, in a fraction of the full run's time.
# The layers are derated as the global route stage derates them.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
source $::env(FLOW_DIR)/top/route_capacity.tcl
global_route_over_tiles -allow_congestion -verbose -congestion_iterations 5 -congestion_report_file $::env(BUILD_DIR)/5_place_congestion.rpt
set route_log [utl::teeStringEnd]
foreach {line overflow} [regexp -all -inline {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_log] {}
estimate_parasitics -global_routing
set stream [open $::env(BUILD_DIR)/5_place.rpt a]
puts $stream "global route overflow estimate $overflow"
puts $stream "setup WNS ss after global route [format %.1f [worst_slack -max -corner ss]] ps"
puts $stream "hold WNS ff after global route [format %.1f [worst_slack -min -corner ff]] ps"
close $stream
