# Paths across the tiles' ports timed with the tile's Liberty view and flat, at one corner, in the
# functional mode that the top's stages and sign-off time the tiles in. A view may be optimistic by
# OPTIMISTIC ps at most (5) and pessimistic by PESSIMISTIC ps (25); a path beyond either is a miss.
set ::env(MODE) func
set optimistic [expr {[info exists ::env(OPTIMISTIC)] ? $::env(OPTIMISTIC) : 5.0}]
set pessimistic [expr {[info exists ::env(PESSIMISTIC)] ? $::env(PESSIMISTIC) : 25.0}]
unset -nocomplain ::env(CLOCKS)
set corner $::env(CORNER)
set liberty_slacks $::env(OUTPUT)/liberty_$corner.tsv
set tiles {u_tile_w3 u_tile_w2 u_tile_w1 u_tile_w0 u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3}
set kinds {broadcast {bcast_row[*] bcast_tag[*]} stall stall reset rst results {res_valid res_error[*] res_code[*]}}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# worst setup and hold path through each tile's pins of each kind: {tile kind check} {slack start end}
proc boundary_paths {} {
  set found {}
  foreach tile $::tiles {
    foreach {kind pins} $::kinds {
      set through [get_pins [lmap pin $pins {string cat $tile/$pin}]]
      foreach {check side} {setup max hold min} {
        set path [worst_path -through $through -path_delay $side]
        if {$path eq ""} {
          fail "no $check path through $tile $pins"
        }
        dict set found [list $tile $kind $check] [list [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $found
}

# The tile's Liberty view and its netlist can't share a session, because the first cell named fbc_tile
# that the timer links stays linked. The Liberty view is timed in a session of its own first.
if {[info exists ::env(BOUNDARY_VIEW)]} {
  source [file dirname [info script]]/sta_common.tcl
  foreach message [missing_env_files {TOP_NETLIST TOP_SPEF TILE_LIB}] {
    fail $message
  }
  read_cell_libraries $corner
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
  # the tile's late and early views as a pair where TILE_LIB_EARLY names the early one
  if {[info exists ::env(TILE_LIB_EARLY)]} {
    read_liberty -max $::env(TILE_LIB)
    read_liberty -min $::env(TILE_LIB_EARLY)
  } else {
    read_liberty $::env(TILE_LIB)
  }

  read_verilog $::env(TOP_NETLIST)
  link_design fbc_top
  if {[get_property [get_cells [lindex $tiles 0]] is_hierarchical]} {
    fail "fbc_tile linked as a module, not as its Liberty view"
  }
  read_spef $::env(TOP_SPEF)

  # every loaded net annotated
  if {[catch {unannotated_loaded_drivers} unannotated]} {
    fail $unannotated
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers have no parasitics or only some: [lrange $unannotated 0 4]"
  }

  set ::clock_tree_built 1
  read_sdc flow/sdc/fbc_top.func.sdc
  set_propagated_clock [all_clocks]

  set channel [open $liberty_slacks w]
  dict for {key path} [boundary_paths] {
    puts $channel [join [concat $key $path] \t]
  }
  close $channel
  exit 0
}

# Liberty view
file mkdir $::env(OUTPUT)
file delete $liberty_slacks
if {[catch {exec env BOUNDARY_VIEW=liberty sta -no_init -no_splash -threads [sta::thread_count] -exit [info script] \
    >@ stdout 2>@ stderr} message]} {
  fail "the session with the tile's Liberty view failed: $message"
}
if {![file isfile $liberty_slacks]} {
  fail "the session with the tile's Liberty view wrote no $liberty_slacks"
}
set liberty {}
set channel [open $liberty_slacks]
foreach line [split [string trim [read $channel]] "\n"] {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]]} {
    fail "line not understood in $liberty_slacks: $line"
  }
  dict set liberty [lrange $fields 0 2] [lrange $fields 3 end]
}
close $channel

# flat, as scripts/flat_timing.tcl loads it
set design_only 1
source [file dirname [info script]]/flat_timing.tcl
set flat [boundary_paths]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $liberty]]} {
  fail "the two sessions timed different paths"
}

# Difference is Liberty minus flat, so a positive one means the Liberty view is optimistic. A path that
# the Liberty view meets and the flat design misses would pass the top's sign-off wrongly.
puts "tile boundary paths, corner $corner: slack with the tile's Liberty view and flat"
puts [format "%-10s %-10s %-6s %9s %9s %9s  %s" tile kind check "Liberty" "flat" "diff ps" "flat start -> end"]
set largest {0.0 {}}
set differences {}
set hidden {}
set misses {}
dict for {key path} $flat {
  lassign $key tile kind check
  lassign $path flat_slack start end
  set liberty_slack [lindex [dict get $liberty $key] 0]
  set difference [expr {$liberty_slack - $flat_slack}]
  puts [format "%-10s %-10s %-6s %9.1f %9.1f %9.1f  %s -> %s" $tile $kind $check $liberty_slack $flat_slack \
    $difference $start $end]
  dict lappend differences $check $difference
  if {abs($difference) > abs([lindex $largest 0])} {
    set largest [list $difference $key]
  }
  if {$liberty_slack >= 0 && $flat_slack < 0} {
    lappend hidden $key
  }
  if {$difference > $optimistic || $difference < -$pessimistic} {
    lappend misses [format "%s %s %s: %s by %.1f ps" $tile $kind $check \
      [expr {$difference > 0 ? "optimistic" : "pessimistic"}] [expr {abs($difference)}]]
  }
}
dict for {check values} $differences {
  puts [format "%s: %d paths, Liberty minus flat from %.1f to %.1f ps" $check [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "largest difference, corner %s: %.1f ps (%s)" $corner {*}$largest]
if {[llength $hidden]} {
  fail "[llength $hidden] paths met with the Liberty view miss flat: [lrange $hidden 0 3]"
}
if {[llength $misses]} {
  puts "[llength $misses] paths beyond the bars (+$optimistic / -$pessimistic ps):"
  foreach miss $misses {
    puts "  $miss"
  }
  fail "[llength $misses] paths beyond the bars"
}
puts "BOUNDARY PASS"
