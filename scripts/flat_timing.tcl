# Flat timing of fbc_top with its eight tiles, one mode and one corner a session
set corner $::env(CORNER)
set mode $::env(MODE)
set tiles {u_tile_w3 u_tile_w2 u_tile_w1 u_tile_w0 u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

source [file dirname [info script]]/sta_common.tcl
foreach message [missing_env_files {TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF}] {
  fail $message
}

# libraries
read_cell_libraries $corner
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# netlists and parasitics
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fbc_top
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# constraints
# Placed databases have no clock tree, and their estimated parasitics may leave nets out. CLOCKS=ideal
# times them with ideal clocks and only counts the drivers without parasitics.
set propagated [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) ne "ideal" : 1}]
set ::clock_tree_built $propagated
read_sdc flow/sdc/fbc_top.$mode.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated
# register untimed in shift mode. We hold scan_en at the scan flops' SE pins instead of the port.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
}

# every loaded net annotated
if {[catch {unannotated_loaded_drivers} unannotated]} {
  fail $unannotated
}
if {[llength $unannotated] && $propagated} {
  fail "[llength $unannotated] loaded drivers have no parasitics or only some: [lrange $unannotated 0 4]"
}
puts "[llength $unannotated] loaded drivers without parasitics"

# clock_skew.tcl shares the design up to here
if {[info exists ::design_only]} {
  return
}

# whole design
set failed 0
puts "flat timing, mode $mode, corner $corner, [expr {$propagated ? {propagated} : {ideal}}] clocks"
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts [format "%-6s WNS %8.1f ps  TNS %10.1f ps" $check $wns $tns]
  if {$wns < 0} {
    incr failed
  }
}

# Slew and capacitance against the kit's limits, over the flat design. The tile's sign-off times its
# inputs from the BUFx2 that its SDC assumes, and the tile's view gives its input pins no limit. Run
# p17's flat design had 9 pins inside the tiles over the 320 ps slew limit at SS, on broadcast nets
# from the top; the top's sign-off listed none (its worst pin was a top cell at 312.8 ps).
foreach check {max_slew max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set report [sta::redirect_string_end]
  set over [regexp -all {\(VIOLATED\)} $report]
  puts [format "%-15s %5d pins over the limit" $check $over]
  if {$over} {
    puts $report
    incr failed
  }
}

# paths between the top and its tiles
if {$mode eq "func"} {
  set kinds {broadcast {bcast_row[*] bcast_tag[*]} stall stall reset rst compare {res_valid res_error[*] res_code[*]}}
} else {
  set kinds {scan_in {scan_in[*]} scan_out {scan_out[*]}}
}
puts [format "%-10s %-10s %-6s %9s  %s" tile path check "slack ps" "start -> end"]
foreach tile $tiles {
  foreach {kind pins} $kinds {
    set through [get_pins [lmap pin $pins {string cat $tile/$pin}]]
    foreach {check side} {setup max hold min} {
      set path [worst_path -through $through -path_delay $side]
      if {$path eq ""} {
        fail "no $check path through $tile $pins"
      }
      set slack [get_property $path slack]
      puts [format "%-10s %-10s %-6s %9.1f  %s -> %s" $tile $kind $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {$slack < 0} {
        incr failed
      }
    }
  }
}

# Reset entry: each reset pin's fall through its synchronizer's clear arc to every register of its
# domain, against the pin's maximum delay in the SDC. The timer leaves these arcs out by default.
if {$mode eq "func"} {
  set sta_preset_clear_arcs_enabled 1
  foreach port {rst_n presetn} {
    set path [worst_path -from [get_ports $port] -path_delay max]
    if {$path eq ""} {
      fail "no path from $port"
    }
    set slack [get_property $path slack]
    puts [format "reset entry %-8s slack %8.1f ps  at %s" $port $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr failed
    }
  }
  report_checks -from [get_ports {rst_n presetn}] -path_delay max -format full_clock -fields {fanout cap slew} -digits 1
  set sta_preset_clear_arcs_enabled 0
}

# worst paths in full
report_checks -path_delay max -format full_clock -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock -fields {fanout cap slew} -digits 1

if {$failed} {
  fail "$failed checks failed: negative slacks, or pins over a slew or capacitance limit"
}
puts "FLAT PASS"
