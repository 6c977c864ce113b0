# Final database, with the center's utilization in the report
source $::env(FLOW_DIR)/common/final.tcl
source $::env(FLOW_DIR)/top/report.tcl
