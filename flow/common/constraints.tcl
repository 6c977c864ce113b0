# Constraints of a stage, read again once the clock tree is built
read_sdc $::env(SDC_FILE)

# The flow times the scan enable as a plain input, so that its fan-out is buffered and shift
# paths get hold repair. Sign-off holds it by case analysis in each mode.
foreach port $::env(FREE_INPUTS) {
  unset_case_analysis [get_ports $port]
}

# Macros with only a typical view carry 10% more derate at both corners.
foreach master $::env(TYPICAL_MACROS) {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}
