# Stage report: slack at both corners, area, cells, congestion
set report $::env(BUILD_DIR)/$::env(STAGE).rpt
set stream [open $report w]

# slack
# Clocks are ideal until the tree is built.
puts $stream "setup WNS ss [format %.1f [worst_slack -max -corner ss]] ps"
puts $stream "setup TNS ss [format %.1f [total_negative_slack -max -corner ss]] ps"
puts $stream "setup violations ss [llength [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 100000]]"
puts $stream "hold WNS ff [format %.1f [worst_slack -min -corner ff]] ps"
puts $stream "hold TNS ff [format %.1f [total_negative_slack -min -corner ff]] ps"

# cells
set cells 0
set slvt 0
set flops 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match SDF* [$master getName]]} { incr flops }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set die [ord::get_db_core]
set core_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
puts $stream "cells $cells"
puts $stream "flops $flops"
puts $stream "slvt [format %.1f [expr {100.0 * $slvt / $cells}]] %"
puts $stream "cell area [format %.1f $area] um2"
puts $stream "utilization [format %.1f [expr {100 * $area / $core_area}]] %"

# routing
if {[info exists overflow]} {
  puts $stream "global route overflow $overflow"
}
if {[info exists drc_count]} {
  puts $stream "router DRC violations $drc_count"
}

# insertion delay
# Mean clock arrival at the flops, which the level above balances its own tree against.
if {[info exists clock_tree_built] && $clock_tree_built} {
  foreach clock [all_clocks] {
    foreach corner $corners {
      puts $stream "clock insertion [get_name $clock] $corner [format %.1f [mean_clock_arrival [get_name $clock] $corner]] ps"
    }
  }
}
close $stream

report_design_area >> $report
report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
