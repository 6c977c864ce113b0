# Clock tree, then repair against the built tree
source $::env(FLOW_DIR)/common/setup.tcl
estimate_parasitics -placement

# tree
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets
detailed_placement

# Port budgets count from the mean arrival at the flops, which only the built tree gives, so the
# constraints are read again.
set clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
estimate_parasitics -placement
report_clock_skew -setup -corner ss
report_clock_skew -hold -corner ff

# setup at SS, hold at FF
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/common/check_supply.tcl
write_db $::env(OUTPUT)

source $::env(FLOW_DIR)/common/report.tcl
