# Fill and detailed route, with the center's utilization in the report
source $::env(FLOW_DIR)/common/detail_route.tcl
source $::env(FLOW_DIR)/top/report.tcl
