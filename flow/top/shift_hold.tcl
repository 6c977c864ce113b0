# Shift-mode hold at global route, the test clock's constraints loaded (SDC_FILE is the shift SDC)
# In shift mode the register block is clocked through the test clock mux, which takes clk at the port,
# so its branch shares nothing with the core's tree past the port and carries the 5% derate over its
# whole length. On run p13's global route the core-to-register-block hops missed hold by 45.5 ps at SS
# and 32.0 ps at FF in this mode, while the functional stage met hold. Their delay buffers go in here,
# on the global routes, so that detailed routing routes them with the rest.
set clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/top/route_capacity.tcl

# The stored global routes are read with the tiles typed as the route stage typed them, so that
# each tile pin falls in the same gcell as it did there.
set tile_master [[ord::get_db] findMaster fbc_tile]
$tile_master setType CORE
estimate_parasitics -global_routing
$tile_master setType BLOCK
set before [list [format %.1f [worst_slack -min -corner ss]] [format %.1f [worst_slack -min -corner ff]]]

global_route -start_incremental
est::set_parasitics_src placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
set after [list [format %.1f [worst_slack -min -corner ss]] [format %.1f [worst_slack -min -corner ff]]]

source $::env(FLOW_DIR)/common/check_supply.tcl
write_db $::env(OUTPUT)

source $::env(FLOW_DIR)/common/report.tcl
set stream [open $report a]
puts $stream "shift-mode hold WNS ss before [lindex $before 0] ps, after [lindex $after 0] ps"
puts $stream "shift-mode hold WNS ff before [lindex $before 1] ps, after [lindex $after 1] ps"
close $stream
