# Timing view of a routed level for one mode and one corner, measured in sta on its final netlist and
# parasitics. The top is loaded flat, each tile as its own netlist and parasitics, so that its clock tree
# paths end at the tiles' registers. One corner a session: with several loaded, the timer's writer gives
# every view the slow clock-to-output.
#
# The session writes into OUTPUT:
#   raw_<clock slew>.lib   write_timing_model with the clock ports at that edge: ports, capacitances,
#                          clock-to-output tables over load, any input-to-output arcs
#   checks.tsv             setup and hold margins of each data input, for each input and clock edge of
#                          the grid, measured on the derated design
#   wires.tsv              the delay of the wire from each data input to the first cell on its worst hold
#                          path, at the same points
#   tree.tsv               earliest and latest clock arrival behind each clock port, for each clock edge
#   outputs.tsv            each output's early and late arrival without derates, for each clock edge
#   outputs_load.tsv       the same over the load, for the outputs that a generated clock launches
#   ports.tsv              what each port is in this mode
# flow/common/liberty_view.py makes the view from them.
#
# Environment: LEVEL, MODE, CORNER, PLATFORM_DIR, NETLIST, SPEF, OUTPUT, DATA_SLEWS, CLOCK_SLEWS (ps), GRID;
# at the top TILE_NETLIST and TILE_SPEF as well.

set level $::env(LEVEL)
set mode $::env(MODE)
set corner [string tolower $::env(CORNER)]
set output $::env(OUTPUT)
set data_slews $::env(DATA_SLEWS)
set clock_slews $::env(CLOCK_SLEWS)
set sdc_file flow/sdc/$level.$mode.sdc

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

source [file dirname [info script]]/../../scripts/sta_common.tcl
set needed {NETLIST SPEF}
if {$level eq "fbc_top"} {
  lappend needed TILE_NETLIST TILE_SPEF
}
foreach message [missing_env_files $needed] {
  fail $message
}
if {![file isfile $sdc_file]} {
  fail "no file $sdc_file"
}
file mkdir $output
foreach old [glob -nocomplain $output/*] {
  file delete $old
}

# libraries, netlists and parasitics
set message [read_level_flat $level $corner]
if {$message ne ""} {
  fail $message
}

# The mode's constraints without what belongs to the level above: the writer counts an input's driving
# cell into every arc, the clock's too, and the port budgets and loads are the chip's. Clocks, case
# analysis, derates and exceptions stay.
set text [read [set channel [open $sdc_file]]]
close $channel
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
  rename $command ::saved_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $sdc_file
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
  rename $command {}
  rename ::saved_$command $command
}
set_propagated_clock [all_clocks]
# This timer starts a generated clock at its own pin, with no edge or driver from the port behind it (the
# top's pclk registers saw it at the same time for any edge on the port, and the view of run p19 that kept
# it was 16.8 ps optimistic on apb_paddr[4]'s hold at SS). Each generated clock therefore goes, and its
# registers see the port's own clock through the same cells, as the chip will.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
# The chip's uncertainty is the chip's to add.
set_clock_uncertainty 0 [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated
# register without a clock in shift mode, so the scan flops' SE pins are held in place of the port (as
# in scripts/flat_timing.tcl).
set held {}
foreach {- value port} [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports (\w+)\]} $text] {
  lappend held $port
}
if {[regexp -line {^set_case_analysis 1 \[get_ports scan_en\]} $text]} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
}

# clocks and the ports they enter at
# A generated clock counts as its source port's; clocks defined on ports that the mode holds carry none.
set clock_port {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[regexp -line "^create_generated_clock -name $name -source \\\[get_ports (\\w+)\\\]" \
       [regsub -all {\\\n\s*} $text " "] -> port]} {
    dict set clock_port $name $port
  } else {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || ![llength [get_ports -quiet [get_full_name [lindex $sources 0]]]]} {
      fail "clock $name is defined neither on one port nor as a generated clock of a port"
    }
    dict set clock_port $name [get_full_name [lindex $sources 0]]
  }
}
set clock_ports {}
dict for {name port} $clock_port {
  if {$port ni $held && $port ni $clock_ports} {
    lappend clock_ports $port
  }
}
# each clock port's launch clock (the one defined on it) and the clocks it captures with
proc port_clocks {port} {
  set found {}
  dict for {name source} $::clock_port {
    if {$source eq $port} {
      lappend found $name
    }
  }
  return $found
}
proc launch_clock {port} {
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] == 1 && [get_full_name [lindex $sources 0]] eq $port} {
      return [get_name $clock]
    }
  }
  fail "no clock is defined on $port"
}

# Inputs bounded by set_max_delay -ignore_clock_latency (the asynchronous resets) get that bound in place
# of the period, so their arc holds the internal delay to the reset pins and the recovery margin.
set bounds {}
foreach {- bound ports} [regexp -all -inline -line \
    {^set_max_delay -ignore_clock_latency ([0-9.]+) -from \[get_ports \{?([^\]\}]+)\}?\]} $text] {
  foreach port $ports {
    dict set bounds $port $bound
  }
}

set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni $held && ![dict exists $clock_port $name]} {
    lappend data_inputs $name
  }
}
set channel [open $output/ports.tsv w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set kind [expr {$name in $clock_ports ? "clock" : ($name in $held ? "held" : ([dict exists $bounds $name] ? "bounded" : "data"))}]
  puts $channel "$name\tinput\t$kind\t[port_clocks $name]"
}
foreach port [all_outputs] {
  puts $channel "[get_full_name $port]\toutput\tdata\t"
}
close $channel
puts "$level $mode $corner: [llength $data_inputs] data inputs, clock ports $clock_ports, held $held"

# timer's own writer, one session per corner, at each clock edge. Its delays must be nominal, since the
# level above derates the view's arcs with its own factors: this timer's writer keeps the derates that
# are set (with them, run p18's tile view gave res_code[0] 345 ps at SS against 325 ps flat), so they
# are taken off while it runs and set again from the SDC's lines after.
set derates [regexp -all -inline -line {^set_timing_derate .*$} $text]
if {![llength $derates]} {
  fail "$sdc_file sets no derate"
}
# The writer gives each output's latest arrival. This timer's early analysis runs faster than its late
# one even without derates (p18's tile: res_code[0] at 315.6 ps early and 333.1 ps late at SS), so each
# output's early and late arrivals are kept as well, for the early view.
unset_timing_derate

# The writer names a generated clock's own pin, inside the level, as the related pin of the outputs that
# it launches, and so gives them no arc (the top's APB outputs, on pclk through the test clock mux). Their
# clock-to-output is measured here over the load instead: outputs_load.tsv.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set generated_outputs {}
foreach port [all_outputs] {
  set paths [find_timing_paths -to $port -unconstrained -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    continue
  }
  set clock [get_property [lindex $paths 0] startpoint_clock]
  if {$clock ne "" && [get_property $clock is_generated]} {
    set name [get_name $clock]
    if {![dict exists $clock_port $name] || [dict get $clock_port $name] ni $clock_ports} {
      fail "[get_full_name $port] is launched by $name, whose port is not a clock port of this mode"
    }
    lappend generated_outputs [list [get_full_name $port] [dict get $clock_port $name]]
  }
}
set load_channel [open $output/outputs_load.tsv w]

set channel [open $output/outputs.tsv w]
foreach slew $clock_slews {
  set_input_transition $slew [get_ports $clock_ports]
  set_input_transition [lindex $data_slews 0] [get_ports $data_inputs]
  write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $output/raw_$slew.lib
  foreach load $loads {
    foreach item $generated_outputs {
      set_load $load [get_ports [lindex $item 0]]
    }
    foreach item $generated_outputs {
      lassign $item name port
      set pin [sta::get_port_pin [get_ports $name]]
      foreach rf {rise fall} {
        set values [list [get_property $pin arrival_min_$rf] [get_property $pin arrival_max_$rf] \
          [get_property $pin slew_max_$rf]]
        foreach value $values {
          if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "no $rf arrival at $name with $load fF"
          }
        }
        puts $load_channel [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $name $port $slew $load $rf {*}$values]
      }
    }
  }
  foreach item $generated_outputs {
    set_load 0 [get_ports [lindex $item 0]]
  }
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set values {}
    foreach rf {rise fall} {
      set early [get_property $pin arrival_min_$rf]
      set late [get_property $pin arrival_max_$rf]
      if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
        puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" [get_full_name $port] $slew $rf $early $late]
      }
    }
  }
}
close $channel
close $load_channel
foreach line $derates {
  eval $line
}

# clock tree paths: the earliest and latest arrival of each clock port's edges at the registers and
# SRAMs behind it, each midway between its early and late arrival so that the derates add nothing
set channel [open $output/tree.tsv w]
foreach slew $clock_slews {
  set_input_transition $slew [get_ports $clock_ports]
  foreach port $clock_ports {
    foreach edge {rise fall} {
      if {[catch {clock_sink_range $port [port_clocks $port] $edge} range]} {
        fail $range
      }
      puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%d" $port $slew $edge {*}$range]
    }
  }
}
close $channel

# Setup and hold margins of each data input against each clock port, on the derated design with no
# uncertainty: the data leaves the pin at the clock's edge, so a setup margin is the period (or the
# bound) less the slack and a hold margin is the slack's negative. Each is the worst over the registers
# that the input reaches. The data pin's edge moves only the data's path and the clock pin's edge only
# the clock's, so the margins are measured along the grid's first row and first column, and
# flow/common/liberty_view.py fills the rest by adding the two moves (on the tile's full grid of run t14
# the sum missed no point by 0.01 ps).
# GRID=full measures every point instead (the tile, whose inputs are few).
set points {}
if {[info exists ::env(GRID)] && $::env(GRID) eq "full"} {
  foreach data_slew $data_slews {
    foreach clock_slew $clock_slews {
      lappend points [list $data_slew $clock_slew]
    }
  }
} else {
  foreach data_slew $data_slews {
    lappend points [list $data_slew [lindex $clock_slews 0]]
  }
  foreach clock_slew [lrange $clock_slews 1 end] {
    lappend points [list [lindex $data_slews 0] $clock_slew]
  }
}
set channel [open $output/checks.tsv w]
set wire_channel [open $output/wires.tsv w]
set started [clock seconds]
foreach port $clock_ports {
  # The delays are set again for each clock port, so that each input has one launch clock at a time.
  set_input_delay 0 -clock [launch_clock $port] [get_ports $data_inputs]
  set clocks [get_clocks [port_clocks $port]]
  set period [get_property [lindex $clocks 0] period]
  # Inputs that reach none of the port's registers at the first point are not searched again.
  set reaching $data_inputs
  foreach point $points {
    lassign $point data_slew clock_slew
    set_input_transition $data_slew [get_ports $data_inputs]
    set_input_transition $clock_slew [get_ports $clock_ports]
    set reached {}
    foreach input $reaching {
      set bound [expr {[dict exists $bounds $input] ? [dict get $bounds $input] : $period}]
      foreach rf {rise fall} {
        set worst {}
        set wire {}
        foreach path [find_timing_paths -${rf}_from [get_ports $input] -to $clocks -path_delay min_max \
                        -group_path_count 1 -endpoint_path_count 1] {
          set check [expr {[$path min_max] eq "max" ? "setup" : "hold"}]
          set slack [get_property $path slack]
          if {[string is double -strict $slack] && (![dict exists $worst $check] || $slack < [dict get $worst $check])} {
            dict set worst $check $slack
            # the wire's delay: from the pin to the path's next point
            if {$check eq "hold"} {
              set path_points [get_property $path points]
              if {[llength $path_points] < 2} {
                fail "$input: the hold path has no point past the pin"
              }
              set wire [expr {[get_property [lindex $path_points 1] arrival] - [get_property [lindex $path_points 0] arrival]}]
              if {$wire < 0} {
                fail "$input: a wire delay of $wire ps at [get_full_name [get_property [lindex $path_points 1] pin]]"
              }
            }
          }
        }
        if {$wire ne ""} {
          puts $wire_channel [format "%s\t%s\t%s\t%s\t%s\t%.3f" $input $port $rf $data_slew $clock_slew $wire]
        }
        dict for {check slack} $worst {
          dict set reached $input 1
          set margin [expr {$check eq "setup" ? $bound - $slack : -$slack}]
          puts $channel [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f" $input $port $rf $check $data_slew $clock_slew $margin]
        }
      }
    }
    set reaching [dict keys $reached]
  }
}
close $channel
close $wire_channel
puts "margins measured in [expr {[clock seconds] - $started}] s"

# The clock tree paths once more with the SDC's own driver on each clock port, counted from the end of the
# driver's own delay, where the clock reaches the pins on the port's net: rows "driver" of tree.tsv, and the
# port's edge then in driver_slews.tsv.
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $text]
if {![llength $drivers]} {
  fail "$sdc_file sets no driving cell"
}
foreach line $drivers {
  eval $line
}
# This timer starts a generated clock at its own pin with no edge or driver from the port behind it (the
# top's pclk registers see it at the same time at any edge on the port), so for these rows each generated
# clock goes, and its registers see the port's own clock through the same cells, as the chip will.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
set channel [open $output/tree.tsv a]
set slews [open $output/driver_slews.tsv w]
foreach port $clock_ports {
  set pin [sta::get_port_pin [get_ports $port]]
  puts $slews [format "%s\t%.3f" $port [get_property $pin slew_max_rise]]
  set loads [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
  if {![llength $loads]} {
    fail "no pin on the net of $port"
  }
  foreach edge {rise fall} {
    set start ""
    foreach load $loads {
      set arrival [expr {([get_property $load arrival_min_$edge] + [get_property $load arrival_max_$edge]) / 2.0}]
      if {$start eq "" || $arrival < $start} {
        set start $arrival
      }
    }
    if {$edge eq "fall"} {
      set start [expr {$start - [get_property [get_clocks [lindex [port_clocks $port] 0]] period] / 2.0}]
    }
    if {[catch {clock_sink_range $port [port_clocks $port] $edge} range]} {
      fail $range
    }
    lassign $range low high count
    puts $channel [format "%s\tdriver\t%s\t%.3f\t%.3f\t%d" $port $edge [expr {$low - $start}] [expr {$high - $start}] $count]
  }
}
close $slews
close $channel
puts "CHARACTERIZED $level $mode $corner"
