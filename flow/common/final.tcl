# Final database, DEF, netlist and parasitics
set clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl

check_placement -verbose
source $::env(FLOW_DIR)/common/check_supply.tcl
if {![grt::have_detailed_route [ord::get_db_block]]} {
  error "the database is not routed"
}
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} [file rootname $::env(OUTPUT)].v

# parasitics, one read a corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(OUTPUT)].spef
}

source $::env(FLOW_DIR)/common/report.tcl
report_wire_length -summary >> $report
report_clock_skew -setup -corner ss >> $report
report_clock_skew -hold -corner ff >> $report
