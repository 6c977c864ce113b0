# Fill and detailed route
set clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl

# fill
# Decaps and fillers go in before the router, which then keeps its wires clear of them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# route
detailed_route \
  -output_drc $::env(BUILD_DIR)/7_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set drc_count [drt::detailed_route_num_drvs]
check_antennas -report_file $::env(BUILD_DIR)/7_2_route_antenna.rpt

source $::env(FLOW_DIR)/common/check_supply.tcl
write_db $::env(OUTPUT)

# Extraction drops the router's patches from the database, so it comes after the write.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(OUTPUT)].spef
}
source $::env(FLOW_DIR)/common/report.tcl
report_wire_length -summary >> $report
