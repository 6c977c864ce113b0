# Post-route repair of the routed top, then an incremental route
set clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/top/route_capacity.tcl
set block [ord::get_db_block]
set started [clock seconds]

# markers left by the route stage
set route_drc [file rootname $::env(INPUT)]_drc.rpt
if {![file readable $route_drc]} {
  error "cannot read the route stage's DRC report $route_drc"
}
set stream [open $route_drc]
set markers_before [regexp -all {violation type:} [read $stream]]
close $stream

# net names
# The SPEF reader takes a node such as clk_trunk_e0:208 for a pin of the instance clk_trunk_e0, so
# a net that shares an instance's name loses its parasitics. The clock stage names its buffers after
# their nets, and those nets take the suffix here that the names stage would give them later.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# parasitics of the input
# Extraction rewrites every wire and drops the router's patches, so it runs in a second session on
# a copy, and this one keeps its wires as routed.
set input_copy $::env(BUILD_DIR)/$::env(STAGE)_input.odb
set input_spef $::env(BUILD_DIR)/$::env(STAGE)_input.spef
write_db $input_copy
exec openroad -no_init -no_splash -exit << "
  read_db $input_copy
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $input_spef
" >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $input_spef
}

source $::env(FLOW_DIR)/top/eco_figures.tcl
set shift_before [shift_misses $input_copy $input_spef before]
file delete $input_copy

# Slew at the tiles' inputs
# A tile's Liberty view gives its input pins no slew limit, so no repair of the top saw the slew
# there. Behind each input pin stands a cell of the kit whose limit is 320 ps. Run p17's flat timing
# read up to 586 ps at SS at W3's bcast_row[125] (9 tile-internal pins over 320 ps on four west
# broadcast nets), and its tile view timed that path 83 ps optimistic, since the view's input
# constraints are single values taken at a sharp edge. The timer takes no limit on an instance's pin
# (STA-0100), so the kit's 320 ps goes on the whole design: the kit's cells carry it already, and the
# tiles' pins get it too. The pins over it are listed before repair.
set_max_transition 320 [current_design]
report_check_types -max_slew -violators -corner ss

set before [figures]
puts "eco: before, slew [lindex $before 0], capacitance [lindex $before 1], setup [lindex $before 2] ps,\
  hold [lindex $before 3] ps, markers $markers_before"

# placement and connections before repair
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc terms {net} {
  set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  return [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [terms $net]
}

# The global router follows the nets that repair touches, to route them again at the end.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route_over_tiles -start_incremental

# Nets that repair touches are estimated from their Steiner trees, and the others keep their
# extracted parasitics. The global routes rebuilt from the stored guides do not serve as the
# estimate: some miss a pin of their net (RSZ-0074).
est::set_parasitics_src placement

# electrical repair (the test_mode repeaters went in at the global route stage)
repair_design

# Shift-mode hold: a chain of delay buffers on each endpoint under the margin, sized for the worse
# corner from a BUFx2 driving its like (20 ps at SS and 11 ps at FF in the Liberty tables, taken as
# 18 and 10). The chain drives that pin alone. On a scan input it lengthens no functional path. Any
# other endpoint gets its chain only where the functional setup slack at SS leaves 25 ps a buffer and
# 50 ps besides. On run p15 such endpoints were the register block's status registers and its two
# synchronisers' first stages, which capture core data that the functional mode times only by a
# maximum delay, and which missed shift-mode hold by up to 16.5 ps at SS once routed; and the center's
# side_code registers (-5.4 ps at FF, three buffers, about 130 ps of functional setup slack), which a
# reserve of 100 ps left unpadded.
source $::env(FLOW_DIR)/top/clock_balance.tcl
set shift_buffers 0
set shift_padded 0
set shift_other {}
dict for {pin slacks} $shift_before {
  set count 0
  dict for {corner slack} $slacks {
    set step [expr {$corner eq "ss" ? 18.0 : 10.0}]
    set count [expr {max($count, int(ceil(($::env(HOLD_MARGIN) - $slack) / $step)))}]
  }
  if {$count <= 0} continue
  if {[file tail $pin] ne "SI"} {
    set setup [get_property [get_pins $pin] slack_max]
    if {![string is double -strict $setup]} {
      error "eco: no functional setup slack for $pin ('$setup')"
    }
    if {$setup < 25.0 * $count + 50.0} {
      lappend shift_other "$pin (functional setup [format %.1f $setup] ps)"
      continue
    }
  }
  chain_in_front [list $pin] $count eco_shift_hold
  incr shift_buffers $count
  incr shift_padded
}
puts "eco: $shift_buffers shift-mode hold buffers on $shift_padded endpoints"
if {[llength $shift_other]} {
  puts "eco: shift-mode hold under the margin, left for want of functional setup slack: [join $shift_other {, }]"
}

# hold at FF, then setup at SS
# Setup repair removes no buffer: it would take out hold buffers, and merging the routes of the
# two nets stops the global router on the stored guides (GRT-0703).
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal

# Legalize new and resized cells only
# Every other placed cell is locked, so the routed neighbours stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[[$inst getMaster] getName] ne [lindex [dict get $placed $name] 0]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route again: new, reconnected, or on a new, resized or moved cell
set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] eq [dict get $placed $name]} continue
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [terms $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted_nets [dict size $touched]
puts "eco: $added cells added, $resized resized or moved, $rerouted_nets nets to route again"
global_route -end_incremental
set repaired [clock seconds]

# fill and route
# With nothing changed the routed database goes on as it is: a detailed route of the whole top costs
# as much as the route stage's, however small the change.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
if {[dict size $touched]} {
  # The whole top is routed again in a session of its own (flow/top/eco_reroute.tcl), and the stage
  # ends in a third (flow/top/eco_resume.tcl). On run p22 an incremental detailed route in this session
  # settled on 266 markers after 64 passes, and a second route here kept them even with every signal
  # wire destroyed, while the whole route read afresh from the database ended with 0 in 41 minutes.
  # Two routers would not fit in memory together.
  puts "eco: the whole top is routed again in a session of its own"
  write_db $::env(BUILD_DIR)/$::env(STAGE)_incremental.odb
  set stream [open $::env(BUILD_DIR)/$::env(STAGE)_state.tcl w]
  foreach name {started repaired before shift_before shift_buffers shift_padded shift_other added resized \
    rerouted_nets markers_before} {
    puts $stream [list set $name [set $name]]
  }
  close $stream
  exit
} else {
  file copy -force $route_drc $::env(BUILD_DIR)/$::env(STAGE)_drc.rpt
  set drc_count $markers_before
  puts "eco: nothing to repair, the routed database goes on unchanged"
}
source $::env(FLOW_DIR)/top/eco_finish.tcl
