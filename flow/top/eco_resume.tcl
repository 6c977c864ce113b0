# Last session of the ECO stage, on the database of its whole route (flow/top/eco_reroute.tcl)
set clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
set block [ord::get_db_block]
source $::env(FLOW_DIR)/top/eco_figures.tcl
source $::env(ECO_STATE)

# the kit's slew limit on the tiles' pins too, as in the first session
set_max_transition 320 [current_design]

set stream [open $::env(BUILD_DIR)/$::env(STAGE)_drc.rpt]
set drc_count [regexp -all {violation type:} [read $stream]]
close $stream
source $::env(FLOW_DIR)/top/eco_finish.tcl
