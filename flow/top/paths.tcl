# Slack of the paths between the top and its tiles, by tile and by kind
source $::env(FLOW_DIR)/common/setup.tcl
estimate_parasitics -placement

set report [open $::env(OUTPUT) w]
puts $report [format "%-10s %-10s %10s  %s" tile path "slack ps" "start -> end"]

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
    set paths [find_timing_paths $direction [get_pins -quiet [lmap pin $pins {string cat u_tile_$tile/$pin}]] \
      -path_delay max -corner ss -group_path_count 1]
    if {![llength $paths]} {
      puts $report [format "%-10s %-10s %10s" $tile $kind "no path"]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%-10s %-10s %10.1f  %s -> %s" $tile $kind $slack $start $end]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack $tile $direction $pins]
    }
  }
}
close $report

# the worst of each kind in full
dict for {kind entry} $worst {
  lassign $entry slack tile direction pins
  set pins [get_pins [lmap pin $pins {string cat u_tile_$tile/$pin}]]
  report_checks $direction $pins -path_delay max -corner ss -fields {fanout cap slew} -digits 1 >> $::env(OUTPUT)
}
