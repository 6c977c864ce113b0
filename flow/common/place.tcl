# Repair and detailed placement
source $::env(FLOW_DIR)/common/setup.tcl
estimate_parasitics -placement

# electrical repair
repair_design
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
detailed_placement
estimate_parasitics -placement

# setup repair at SS
# We repair to 20 ps of positive slack, which the clock tree and the routed parasitics usually take.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/common/check_supply.tcl
write_db $::env(OUTPUT)

source $::env(FLOW_DIR)/common/report.tcl

# congestion estimate, not kept
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD_DIR)/5_place_congestion.rpt
estimate_parasitics -global_routing
set stream [open $::env(BUILD_DIR)/5_place.rpt a]
puts $stream "setup WNS ss after global route [format %.1f [worst_slack -max -corner ss]] ps"
puts $stream "hold WNS ff after global route [format %.1f [worst_slack -min -corner ff]] ps"
close $stream
