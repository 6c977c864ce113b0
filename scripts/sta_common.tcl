# Procedures shared by the project's own timing scripts (flat timing, the boundary check and the
# stand-alone SDC writer)

# The kit's LVT and SLVT cell libraries of one corner (SS, TT or FF)
proc read_cell_libraries {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set corner [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
}

# The files that the named environment variables point to, each checked; returns a message for each
# that is missing
proc missing_env_files {names} {
  set missing {}
  foreach name $names {
    if {![info exists ::env($name)]} {
      lappend missing "$name: not set"
    } elseif {![file isfile $::env($name)]} {
      lappend missing "$name: no file $::env($name)"
    }
  }
  return $missing
}

# Drivers that have a load but no parasitics, or only some. Clock tree dummy loads and unread inputs
# drive nothing and are left out. A report that isn't understood is an error.
proc unannotated_loaded_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers.*Found \d+ partially unannotated drivers} $annotation]} {
    error "annotation report not understood: [string range $annotation 0 200]"
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
      continue
    }
    set net [expr {[llength [get_ports -quiet $driver]] ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects [get_pins $driver]]}]
    if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $driver
    }
  }
  return $unannotated
}

# Earliest and latest arrival of a clock port's edge at the registers and SRAMs that the named clocks
# reach, each sink midway between its early and late arrival so that the derates add nothing:
# {earliest latest sinks}. A falling edge is counted from the middle of the period.
proc clock_sink_range {port clocks edge} {
  set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *]
  set sinks [expr {[llength $srams] ? [get_pins -of_objects $srams -filter "name == clk"] : {}}]
  lappend sinks {*}[all_registers -clock_pins -edge_triggered]
  set times {}
  foreach pin $sinks {
    set seen 0
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in $clocks} {
        set seen 1
      }
    }
    if {!$seen} {
      continue
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {![llength $times]} {
    error "no register or SRAM sees $port ($clocks) at a $edge edge"
  }
  set offset [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks [lindex $clocks 0]] period] / 2.0}]
  return [list [expr {[tcl::mathfunc::min {*}$times] - $offset}] [expr {[tcl::mathfunc::max {*}$times] - $offset}] \
    [llength $times]]
}

# One level's final netlist and parasitics at one corner, the top flat with each tile as its netlist and
# parasitics (TILE_NETLIST, TILE_SPEF), every loaded net annotated. Returns an error message, or "".
proc read_level_flat {level corner} {
  read_cell_libraries $corner
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
  if {$level eq "fbc_top"} {
    read_verilog $::env(TILE_NETLIST)
  }
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
  if {$level eq "fbc_top"} {
    set tiles [get_cells -filter "ref_name == fbc_tile" *]
    if {[llength $tiles] != 8} {
      return "[llength $tiles] tiles in the netlist, not 8"
    }
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
  }
  if {[catch {unannotated_loaded_drivers} unannotated]} {
    return $unannotated
  }
  if {[llength $unannotated]} {
    return "[llength $unannotated] loaded drivers have no parasitics or only some: [lrange $unannotated 0 4]"
  }
  return ""
}

# Worst path of a query, or "" if it finds none. With -group_path_count 1 the timer can return a path
# that is not the worst: on run p22 with a 100 ps bound on rst_n it gave -487.7 ps where one endpoint
# had -594.7. Every endpoint's worst path is therefore asked for and the least slack taken.
proc worst_path {args} {
  set worst ""
  set worst_slack ""
  foreach path [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst_slack)} {
      set worst $path
      set worst_slack $slack
    }
  }
  return $worst
}
