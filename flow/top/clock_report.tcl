# Clock arrivals at the tiles' pins and the top's registers, added to the stage report
# Each corner is read from its own side with its 5% derate taken out, as the clock stage balanced them.
proc corner_arrival {pin corner} {
  if {$corner eq "ss"} {
    return [expr {[get_property $pin arrival_max_rise] / 1.05}]
  }
  return [expr {[get_property $pin arrival_min_rise] / 0.95}]
}

set stream [open $::env(BUILD_DIR)/$::env(STAGE).rpt a]
foreach corner {ss ff} {
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    if {![regexp {^(SDFH|DFFASR)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend registers [corner_arrival $pin $corner]
  }
  set earliest [tcl::mathfunc::min {*}$registers]
  set latest [tcl::mathfunc::max {*}$registers]
  set middle [expr {($earliest + $latest) / 2}]
  puts $stream [format "clock %s top registers %.1f to %.1f ps, middle %.1f ps" $corner $earliest $latest $middle]
  foreach tile {w3 w2 w1 w0 e0 e1 e2 e3} {
    set arrival [corner_arrival [get_pins u_tile_$tile/clk] $corner]
    puts $stream [format "clock %s u_tile_%s/clk %.1f ps, %.1f ps ahead of the middle" $corner $tile $arrival \
      [expr {$middle - $arrival}]]
  }
}
close $stream
