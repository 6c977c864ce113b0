# Abstract and timing views of a routed block, one corner a session
# write_timing_model counts an input's driving cell into every arc, the clock's too, so the SDC is
# read here without its set_driving_cell.
proc set_driving_cell {args} {}
set clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
read_spef [file rootname $::env(INPUT)].spef

set corner $::env(CORNERS)
set views $::env(BUILD_DIR)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
