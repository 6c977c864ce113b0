# A level's timing view against flat timing of its routed design, for one mode and one corner, with the
# same stand-alone SDC: every port's worst setup and hold slack, and every clock port's earliest and
# latest arrival at the registers and SRAMs behind it against the view's clock tree paths.
#
# The view is timed in a session of its own, as the only cell of a wrapper with the level's ports, since
# the timer can't link the level's netlist and a Liberty cell of the same name in one session.
#
# Environment: LEVEL, MODE, CORNER, PLATFORM_DIR, VIEW (Liberty; the late one where VIEW_EARLY names the
# early one), SDC (stand-alone), NETLIST, SPEF, OUTPUT (folder); at the top TILE_NETLIST and TILE_SPEF.
# Bars: a view may be optimistic by OPTIMISTIC ps at most (5) and pessimistic by PESSIMISTIC ps (25);
# a clock tree path must lie within TREE ps (5) of the flat arrival.
# TRACE_PORTS (optional): ports whose worst setup and hold paths each session prints in full, with slews,
# loads and the wire, to see where a view and flat timing part. TRACE_EDGE (ps, optional): those ports
# then get an ideal edge of that transition in place of the SDC's driver, in both sessions.

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set optimistic [expr {[info exists ::env(OPTIMISTIC)] ? $::env(OPTIMISTIC) : 5.0}]
set pessimistic [expr {[info exists ::env(PESSIMISTIC)] ? $::env(PESSIMISTIC) : 25.0}]
set tree_bar [expr {[info exists ::env(TREE)] ? $::env(TREE) : 5.0}]
set tag ${level}_${mode}_[string tolower $corner]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

source [file dirname [info script]]/sta_common.tcl
suppress_msg 1212
set needed {NETLIST SPEF VIEW SDC}
if {$level eq "fbc_top"} {
  lappend needed TILE_NETLIST TILE_SPEF
}
foreach message [missing_env_files $needed] {
  fail $message
}

# The stand-alone SDC as both sessions read it. A generated clock on a pin inside the level has no pin
# in the wrapper, so the clock of its source port takes its name in both sessions: the registers behind
# the port then see the port's clock through the same cells.
proc constraints {} {
  set text [read [set channel [open $::env(SDC)]]]
  close $channel
  set text [regsub -all {\\\n} $text " "]
  set renamed {}
  foreach {line name port} [regexp -all -inline -line \
      {^create_generated_clock -name (\w+) -source \[get_ports (\w+)\].*$} $text] {
    if {![regexp -line "^create_clock -name (\\w+) .*\\\[get_ports $port\\\]" $text -> master]} {
      fail "the source port $port of generated clock $name has no clock of its own"
    }
    # A port delay against the generated clock would lose the delay from the port to the clock's pin,
    # which the timer adds to it, once the clock is gone.
    if {[regexp -line "^set_(input|output)_delay .*-clock $name\\M" $text]} {
      fail "the SDC gives port delays against generated clock $name, which the view has no pin for"
    }
    set text [string map [list $line ""] $text]
    dict set renamed $master $name
  }
  dict for {master name} $renamed {
    set text [regsub -all "\\m$master\\M" $text $name]
    # two names of one clock in a list
    set text [regsub -all "\\{$name $name\\}" $text $name]
  }
  return $text
}

# Ports of the level from its netlist's declarations, line by line after its module line:
# {name direction range}
proc level_ports {} {
  set channel [open $::env(NETLIST)]
  set inside 0
  set found {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module $::level\\M" $line]
      continue
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
      lappend found [list $name $direction [string trim $range]]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || ([llength $found] && [regexp {^\s*\w+\s+\S+\s*\(} $line])} {
      break
    }
  }
  close $channel
  if {![llength $found]} {
    fail "no ports read from the $::level declarations in $::env(NETLIST)"
  }
  return $found
}

proc clock_ports {} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend found [get_full_name $source]
    }
  }
  return [lsort -unique $found]
}

proc held_ports {text} {
  set found {}
  foreach {- value port} [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports (\w+)\]} $text] {
    lappend found $port
  }
  return $found
}

# worst setup and hold slack of the paths from each input and to each output: {port check} slack
proc port_slacks {held clocks} {
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $held || $name in $clocks} {
      continue
    }
    set direction [get_property $port direction]
    foreach {check side} {setup max hold min} {
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set path [worst_path $option $port -path_delay $side]
      if {$path ne ""} {
        dict set found [list $name $check] [get_property $path slack]
      }
    }
  }
  return $found
}

proc trace_ports {session} {
  if {![info exists ::env(TRACE_PORTS)]} {
    return
  }
  foreach name $::env(TRACE_PORTS) {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "TRACE_PORTS: no port $name"
    }
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      puts "trace ($session): $name, [expr {$side eq "max" ? "setup" : "hold"}]"
      report_checks $option $port -path_delay $side -fields {slew cap input_pins} -digits 2
    }
  }
}

proc save {file values} {
  set channel [open $file w]
  dict for {key value} $values {
    puts $channel [join [concat $key $value] \t]
  }
  close $channel
}

proc load {file width} {
  set values {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    set fields [split $line \t]
    if {[llength $fields] != $width + 1 || ![string is double -strict [lindex $fields end]]} {
      fail "line not understood in $file: $line"
    }
    dict set values [lrange $fields 0 end-1] [lindex $fields end]
  }
  close $channel
  return $values
}

# The group that opens at index start of text, braces and all
proc group_at {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {!$depth} {
          return [string range $text $start $index]
        }
      }
    }
  }
  fail "a group in the view does not close"
}

# A clock pin's min or max clock tree path in a Liberty text at a rising edge of the given slew, by
# linear interpolation over the table's transitions (a scalar stands for every slew); empty if the pin
# has none.
proc tree_path {library port side slew} {
  set start [string first "pin(\"$port\")" $library]
  if {$start < 0} {
    fail "no pin $port in the view"
  }
  set pin [group_at $library $start]
  set from 0
  while {[set at [string first "timing()" $pin $from]] >= 0} {
    set timing [group_at $pin $at]
    set from [expr {$at + [string length $timing]}]
    if {![regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;" $timing]} {
      continue
    }
    set rise [string first "cell_rise" $timing]
    if {$rise < 0} {
      fail "$port ${side}_clock_tree_path has no cell_rise"
    }
    set table [group_at $timing $rise]
    if {![regexp {values\s*\(\s*"([^"]*)"} $table -> values]} {
      fail "$port ${side}_clock_tree_path: values not understood"
    }
    set values [split [string map {, " "} $values]]
    set values [lmap value $values {expr {$value eq "" ? [continue] : $value}}]
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $table -> axis]} {
      return [lindex $values 0]
    }
    set axis [lmap value [split [string map {, " "} $axis]] {expr {$value eq "" ? [continue] : $value}}]
    set last [expr {[llength $axis] - 1}]
    set low 0
    while {$low < $last - 1 && $slew > [lindex $axis [expr {$low + 1}]]} {
      incr low
    }
    set high [expr {min($low + 1, $last)}]
    if {$high == $low} {
      return [lindex $values $low]
    }
    lassign [list [lindex $axis $low] [lindex $axis $high] [lindex $values $low] [lindex $values $high]] x0 x1 y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return ""
}

set text [constraints]
# TRACE_EDGE: the SDC's driver stays on every other input, and the traced ones get an ideal edge
# (the timer keeps a driving cell once set, whatever transition follows)
proc untraced_inputs {} {
  return [lmap port [all_inputs] {expr {[get_full_name $port] in $::env(TRACE_PORTS) ? [continue] : $port}}]
}
if {[info exists ::env(TRACE_EDGE)] && [info exists ::env(TRACE_PORTS)]} {
  set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[untraced_inputs]} text]
  if {$count == 0} {
    fail "TRACE_EDGE: the SDC has no set_driving_cell on all inputs to take the traced ports from"
  }
  append text "\nset_input_transition $::env(TRACE_EDGE) \[get_ports \{$::env(TRACE_PORTS)\}\]\n"
}
set held [held_ports $text]

# the view's session
if {[info exists ::env(VIEW_SESSION)]} {
  read_cell_libraries $corner
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
  # a late and an early view are read as the pair a chip reads; a view alone serves both analyses
  if {[info exists ::env(VIEW_EARLY)]} {
    if {![file isfile $::env(VIEW_EARLY)]} {
      fail "VIEW_EARLY: no file $::env(VIEW_EARLY)"
    }
    read_liberty -max $::env(VIEW)
    read_liberty -min $::env(VIEW_EARLY)
  } else {
    read_liberty $::env(VIEW)
  }
  set wrapper $output/${tag}_wrapper.v
  set channel [open $wrapper w]
  set ports [level_ports]
  puts $channel "module ${level}_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  $level u_view ([join [lmap port $ports {string cat . [lindex $port 0] ( [lindex $port 0] )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_wrapper
  if {[get_property [get_cells u_view] is_hierarchical]} {
    fail "$level linked as a module, not as its view"
  }
  set ::clock_tree_built 1
  eval $text
  set_propagated_clock [all_clocks]
  set clocks [clock_ports]
  save $output/${tag}_view_slacks.tsv [port_slacks $held $clocks]
  trace_ports view

  # The view's clock tree paths at the edge that the SDC's driver gives each clock pin, read from the
  # view's tables: this timer adds no Liberty clock tree delay to a macro's clock latency.
  set trees {}
  set library [read [set channel [open $::env(VIEW)]]]
  close $channel
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    if {$port in $held} {
      continue
    }
    # The clock's arrival at the view's pin (its driver and the wire), midway between early and late as
    # flat timing counts each sink, and then the tree inside
    set pin [get_pins u_view/$port]
    set slew [get_property $pin slew_max_rise]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    foreach side {min max} {
      set value [tree_path $library $port $side $slew]
      if {$value ne ""} {
        dict set trees [list $port $side] [expr {$arrival + $value}]
      }
    }
  }
  save $output/${tag}_view_trees.tsv $trees
  exit 0
}

# the flat session, which runs the view's session first
file mkdir $output
foreach file [list $output/${tag}_view_slacks.tsv $output/${tag}_view_trees.tsv] {
  file delete $file
}
if {[catch {exec env VIEW_SESSION=1 sta -no_init -no_splash -threads [sta::thread_count] -exit [info script] \
    >@ stdout 2>@ stderr} message]} {
  fail "the session with the view failed: $message"
}
set view_slacks [load $output/${tag}_view_slacks.tsv 2]
set view_trees [load $output/${tag}_view_trees.tsv 2]

set message [read_level_flat $level $corner]
if {$message ne ""} {
  fail $message
}

set ::clock_tree_built 1
eval $text
set_propagated_clock [all_clocks]
if {[regexp -line {^set_case_analysis 1 \[get_ports scan_en\]} $text]} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
}
set clocks [clock_ports]
set flat_slacks [port_slacks $held $clocks]
trace_ports flat

set misses {}
puts "$level, $mode mode, corner $corner: the view against flat timing"
puts "(difference is the view's slack less the flat one: positive is optimistic; bars +$optimistic and -$pessimistic ps)"
puts [format "%-28s %-6s %9s %9s %9s" port check view flat "diff ps"]
set differences {}
foreach key [lsort -unique [concat [dict keys $flat_slacks] [dict keys $view_slacks]]] {
  lassign $key port check
  if {![dict exists $flat_slacks $key] || ![dict exists $view_slacks $key]} {
    set side [expr {[dict exists $flat_slacks $key] ? "the view" : "flat timing"}]
    lappend misses "$port $check: no path in $side"
    puts [format "%-28s %-6s %s" $port $check "no path in $side"]
    continue
  }
  set view [dict get $view_slacks $key]
  set flat [dict get $flat_slacks $key]
  set difference [expr {$view - $flat}]
  dict lappend differences $check $difference
  set flag ""
  if {$difference > $optimistic} {
    set flag "optimistic"
  } elseif {$difference < -$pessimistic} {
    set flag "pessimistic"
  }
  if {$flag ne ""} {
    lappend misses [format "%s %s: %s by %.1f ps" $port $check $flag [expr {abs($difference)}]]
  }
  puts [format "%-28s %-6s %9.1f %9.1f %9.1f %s" $port $check $view $flat $difference $flag]
}
dict for {check values} $differences {
  puts [format "%s: %d ports, view less flat from %.1f to %.1f ps" $check [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# clock tree paths against the flat arrival range at the same port edge
foreach port $clocks {
  if {$port in $held} {
    continue
  }
  lassign [clock_sink_range $port [lmap clock [all_clocks] {
    expr {[get_full_name [lindex [get_property $clock sources] 0]] eq $port ? [get_name $clock] : [continue]}
  }] rise] low high count
  foreach {side flat} [list min $low max $high] {
    if {![dict exists $view_trees [list $port $side]]} {
      lappend misses "$port ${side}_clock_tree_path: not in the view"
      continue
    }
    set view [dict get $view_trees [list $port $side]]
    set difference [expr {$view - $flat}]
    set flag [expr {abs($difference) > $tree_bar ? "off" : ""}]
    if {$flag ne ""} {
      lappend misses [format "%s %s_clock_tree_path: %.1f ps in the view, %.1f ps flat" $port $side $view $flat]
    }
    puts [format "%-28s %-6s %9.1f %9.1f %9.1f %s (%d sinks)" $port "${side}_tree" $view $flat $difference $flag $count]
  }
  if {[dict exists $view_trees [list $port min]] && [dict exists $view_trees [list $port max]]
      && [dict get $view_trees [list $port min]] > [dict get $view_trees [list $port max]]} {
    lappend misses "$port: min_clock_tree_path over max_clock_tree_path"
  }
}

if {[llength $misses]} {
  puts "[llength $misses] misses:"
  foreach miss $misses {
    puts "  $miss"
  }
  puts "VIEW FAIL $level $mode $corner"
  exit 1
}
puts "VIEW PASS $level $mode $corner"
