# Core clock arrival at every register and SRAM of the top and its tiles, at one corner
set ::env(MODE) func
unset -nocomplain ::env(CLOCKS)
set design_only 1
source [file dirname [info script]]/flat_timing.tcl
set limit 100.0

# sinks
# all_registers -clock also returns the register block's flops, which only pclk reaches.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk" in $clocks} { lappend sinks $pin }
}
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set sinks [lsort -unique [concat $sinks [get_pins -of_objects $srams -filter "name == clk"]]]

# arrival of the rising edge by region
# Each sink counts midway between its early and late arrival, so that the derates add no skew.
set regions {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set region [expr {[regexp {^(u_tile_\w+)/} $name -> tile] ? $tile : "top"}]
  dict lappend regions $region [list [expr {($early + $late) / 2}] $name]
}
if {[dict size $regions] != 9} {
  fail "sinks found in [dict keys $regions], not the top and eight tiles"
}

puts "clock skew, corner $::env(CORNER), [llength $sinks] sinks"
puts [format "%-10s %6s %9s %9s %9s" region sinks "min ps" "max ps" "skew ps"]
set all {}
foreach region [lsort [dict keys $regions]] {
  set arrivals [dict get $regions $region]
  set sorted [lsort -real -index 0 $arrivals]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  puts [format "%-10s %6d %9.1f %9.1f %9.1f" $region [llength $sorted] $low $high [expr {$high - $low}]]
  lappend all {*}$arrivals
}
set sorted [lsort -real -index 0 $all]
lassign [lindex $sorted 0] low earliest
lassign [lindex $sorted end] high latest
set skew [expr {$high - $low}]
puts [format "%-10s %6d %9.1f %9.1f %9.1f" all [llength $sorted] $low $high $skew]
puts "earliest $earliest, latest $latest"

if {$skew > $limit} {
  fail [format "skew %.1f ps over %.0f ps" $skew $limit]
}
puts "SKEW PASS"
