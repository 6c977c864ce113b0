# Slack of the paths between the top and its tiles, by tile and by kind, and of the top's own
# stall, reset and compare stages
source $::env(FLOW_DIR)/common/setup.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set report [open $::env(OUTPUT) w]
puts $report [format "%-10s %-10s %10s  %s" tile path "slack ps" "start -> end"]

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner ss -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# worst path of each kind at every tile
set kinds {
  broadcast {-to {bcast_row[*] bcast_tag[*]}}
  stall {-to {stall}}
  reset {-to {rst}}
  compare {-through {res_valid res_error[*] res_code[*]}}
}
set worst {}
foreach tile {w3 w2 w1 w0 e0 e1 e2 e3} {
  foreach {kind selection} $kinds {
    lassign $selection direction pins
    set found [worst $direction [get_pins -quiet [lmap pin $pins {string cat u_tile_$tile/$pin}]]]
    if {![llength $found]} {
      puts $report [format "%-10s %-10s %10s" $tile $kind "no path"]
      continue
    }
    lassign $found slack start end
    puts $report [format "%-10s %-10s %10.1f  %s -> %s" $tile $kind $slack $start $end]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack $tile $direction $pins]
    }
  }
}

# the top's own stages, by the registers at either end
set stall_copies [get_cells {stall_tile[*]_reg u_block_reader.stall_*_reg u_compare_tree.u_node_*.stall_reg}]
set stages [list \
  "stall decision" [list -to $stall_copies] \
  "stall copies" [list -from $stall_copies] \
  "reset copies" [list -to [get_cells {tile_reset[*]_reg}]] \
  "launch" [list -to [get_cells {u_block_reader.u_launch_west.*_reg east_row[*]_reg east_tag[*]_reg}]] \
  "compare 2" [list -from [get_cells {u_compare_tree.pair_*_reg}]] \
  "compare 3" [list -from [get_cells {u_compare_tree.side_*_reg}]] \
  "code fifo" [list -from [get_cells {code[*]_reg}]]]
foreach {name selection} $stages {
  set found [worst {*}$selection]
  if {![llength $found]} {
    puts $report [format "%-10s %-15s %10s" top $name "no path"]
    continue
  }
  lassign $found slack start end
  puts $report [format "%-10s %-15s %10.1f  %s -> %s" top $name $slack $start $end]
}
close $report

# the worst of each kind in full
dict for {kind entry} $worst {
  lassign $entry slack tile direction pins
  set pins [get_pins [lmap pin $pins {string cat u_tile_$tile/$pin}]]
  report_checks $direction $pins -path_delay max -corner ss -fields {fanout cap slew} -digits 1 >> $::env(OUTPUT)
}
