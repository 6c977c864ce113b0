# Stand-alone SDC of one level, mode and corner for chip integration, from a final database and its SPEF
set corner [string tolower $::env(CORNER)]
set database $::env(INPUT)
set parasitics $::env(SPEF)
set flow_sdc $::env(SDC_FILE)
set output $::env(OUTPUT)
set extra_libs [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]

foreach file [list $database $parasitics $flow_sdc {*}$extra_libs] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}

# A name in the flow SDC that matches nothing stops the run, as in the flow.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error $message
  }
  ::sta::sta_warn_plain $id $message
}
suppress_message STA 1212

# libraries
source [file dirname [info script]]/sta_common.tcl
read_cell_libraries $corner
foreach lib $extra_libs {
  read_liberty $lib
}

# design and parasitics
read_db $database
read_spef $parasitics

# Only drivers with a load must be annotated: clock tree dummy loads and unread inputs drive nothing.
set unannotated [unannotated_loaded_drivers]
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers have no parasitics in $parasitics: [lrange $unannotated 0 4]"
}

# flow constraints on the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set text [read [set channel [open $flow_sdc]]]
close $channel

# The kit's clock gates pass no clock edge while their SE pin is held at 1, so in shift mode the gated
# registers would have no clock and would drop out of the mean. As in scripts/flat_timing.tcl, the scan
# flops' SE pins are held in place of the port.
if {[regexp -line {^set_case_analysis 1 \[get_ports scan_en\]} $text]} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
}

# The clock of each clock port, and of each generated clock the clock of its source port
set port_clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    set definition [get_property $clock sources]
    if {[llength [get_ports -quiet [get_full_name $definition]]] != 1} {
      error "[get_name $clock] is defined on [get_full_name $definition], neither a port nor a generated clock"
    }
    dict set port_clocks [get_name $clock] [get_name $clock]
  }
}
foreach {- name port} [regexp -all -inline -line \
    {^create_generated_clock -name (\w+) -source \[get_ports (\w+)\]} [regsub -all {\\\n} $text " "]] {
  set masters [lmap clock [all_clocks] {
    expr {![get_property $clock is_generated] && [get_full_name [get_property $clock sources]] eq $port
      ? [get_name $clock] : [continue]}
  }]
  if {[llength $masters] != 1} {
    error "generated clock $name: its source port $port has [llength $masters] clocks, not one"
  }
  dict set port_clocks $name [lindex $masters 0]
}

# Arrival of a clock's rising edge at a register clock pin, counted from the clock port. A generated
# clock's arrival already includes the path from its source port to its own pin.
proc clock_arrival {clock pin side} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
    error "[get_full_name $pin] sees clocks [lmap other $clocks {get_name $other}], not only $clock"
  }
  if {![dict exists $::port_clocks $clock]} {
    error "$clock is neither a port's clock nor a generated clock with a source port"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no $side arrival of $clock at [get_full_name $pin]: $arrival"
  }
  return $arrival
}

# the register that at_mean_arrival picks for each variable of the SDC
set references {}
foreach {match variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]} $text] {
  set words [at_mean_arrival $clock]
  if {![dict exists $words -reference_pin]} {
    error "at_mean_arrival $clock found no register with a propagated clock in $database"
  }
  set pin [dict get $words -reference_pin]
  dict set references $variable [dict create clock [dict get $port_clocks $clock] pin [get_full_name $pin] \
    max [clock_arrival $clock $pin max] min [clock_arrival $clock $pin min]]
}
if {![dict size $references]} {
  error "$flow_sdc takes no reference from at_mean_arrival"
}

# Commands of the flow SDC with their lines as written, continuation lines joined
set commands {}
set lines {}
set pending ""
foreach line [split [string trimright $text "\n"] "\n"] {
  lappend lines $line
  if {[string index $line end] eq "\\"} {
    append pending "[string range $line 0 end-1] "
    continue
  }
  lappend commands [list [regsub -all {\s+} "$pending$line" " "] $lines]
  set lines {}
  set pending ""
}

# port delays as plain numbers
set level [lindex [split [file tail $flow_sdc] .] 0]
set mode [lindex [split [file tail $flow_sdc] .] 1]
set body {}
set rewritten 0
if {[string match "# $level,*" [lindex $commands 0 0]]} {
  set commands [lrange $commands 1 end]
}
foreach item $commands {
  lassign $item command written
  if {[regexp {^source .*sdc\.tcl$} $command]} {
    lappend body "# The port delays below count from the clock pins and include the macro's own clock tree, so the"
    lappend body "# clocks are propagated."
    lappend body "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival} $command]} {
    continue
  }
  # An asynchronous input timed against a generated clock by set_max_delay -ignore_clock_latency alone
  # (presetn against pclk) is given against the clock of the generated clock's port, which the views
  # carry. With the latency ignored, both clocks launch it at the same edge.
  if {[regexp {^set_input_delay -clock (\w+) (-?[0-9.]+) (\[get_ports (\w+)\])$} $command -> clock delay objects port]
      && [dict exists $port_clocks $clock] && [dict get $port_clocks $clock] ne $clock} {
    if {![regexp -line "^set_max_delay -ignore_clock_latency \\S+ -from \\\[get_ports $port\\\]$" $text]
        || ![regexp -line "^set_false_path -hold -from \\\[get_ports $port\\\]$" $text]} {
      error "$port is timed against generated clock $clock by more than a maximum delay: $command"
    }
    lappend body "set_input_delay -clock [dict get $port_clocks $clock] $delay $objects"
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (.*)$} $command -> name variable rest]} {
    foreach variable [dict keys $references] {
      if {[regexp "\\\$$variable\\M" $command]} {
        error "can't rewrite a use of \$$variable: $command"
      }
    }
    lappend body {*}$written
    continue
  }
  if {![dict exists $references $variable]} {
    error "\$$variable is no at_mean_arrival reference: $command"
  }

  # option words and the budget, then the objects
  set sides {}
  set budget ""
  while {[regexp {^(\S+)\s+(.*)$} $rest -> word tail] && [regexp {^(-[a-z_]+|-?[0-9.]+)$} $word]} {
    switch -regexp -- $word {
      {^-max$} { lappend sides max }
      {^-min$} { lappend sides min }
      {^-?[0-9.]+$} {
        if {$budget ne ""} {
          error "two delays in: $command"
        }
        set budget $word
      }
      default { error "option $word is not handled: $command" }
    }
    set rest $tail
  }
  if {$budget eq ""} {
    error "no delay in: $command"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set objects $rest
  if {![llength [uplevel #0 [list subst $objects]]]} {
    error "$objects matches no port: $command"
  }

  set reference [dict get $references $variable]
  foreach side $sides {
    set offset [dict get $reference $side]
    set delay [expr {$name eq "set_input_delay" ? $budget + $offset : $budget - $offset}]
    lappend body [format "%s -clock %s -%s %.2f %s" $name [dict get $reference clock] $side $delay $objects]
    incr rewritten
  }
}
if {!$rewritten} {
  error "$flow_sdc has no port delay against at_mean_arrival"
}

# header
proc digest {file} {
  lindex [exec sha256sum $file] 0
}
set header [list \
  "# $level, $mode mode, [string toupper $corner] corner (ps, fF)" \
  "# Written by scripts/handoff_sdc.tcl from $flow_sdc, on $database" \
  "# (sha256 [digest $database]) with $parasitics" \
  "# (sha256 [digest $parasitics])." \
  "#" \
  "# The flow gives each port budget from the mean clock arrival at the macro's registers. Here each" \
  "# budget is moved to the clock pin: an input delay is the budget plus A, an output delay the budget" \
  "# minus A. A is the clock's arrival at the register nearest that mean, counted from the clock port," \
  "# late for -max and early for -min. The ports of a clock that the macro generates inside (pclk after" \
  "# the test clock mux) are given against the clock of its port, which the timing views also carry:" \
  "#"]
lappend header [format "#   %-8s %-60s %8s %8s" clock register "late A" "early A"]
dict for {variable reference} $references {
  lappend header [format "#   %-8s %-60s %8.2f %8.2f" [dict get $reference clock] [dict get $reference pin] \
    [dict get $reference max] [dict get $reference min]]
}
lappend header "#"
if {[lindex $body 0] ne ""} {
  lappend header ""
}

# The result must stand alone.
set result [join [concat $header $body] "\n"]
if {[regexp -line {^\s*source\s} $result]} {
  error "the result sources a file"
}
foreach word {at_mean_arrival mean_clock_arrival -reference_pin "{*}"} {
  if {[regexp -line "^\[^#\]*[regsub -all {\W} $word {\\&}]" $result]} {
    error "$word is left in the result"
  }
}
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel $result
close $channel
puts "wrote $output: $rewritten port delays"
dict for {variable reference} $references {
  puts [format "%s at %s: late %.2f ps, early %.2f ps" [dict get $reference clock] [dict get $reference pin] \
    [dict get $reference max] [dict get $reference min]]
}
