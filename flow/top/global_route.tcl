# Global route on M2 to M7, with the center's utilization in the report
source $::env(FLOW_DIR)/common/global_route.tcl
source $::env(FLOW_DIR)/top/report.tcl
