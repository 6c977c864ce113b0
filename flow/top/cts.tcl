# Clock tree: register tree, tree to the tiles, then repair against the built tree
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/top/clock_balance.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set insertion $::env(TILE_INSERTION)
if {![string is double -strict $insertion]} {
  error "no tile insertion delay (TILE_INSERTION '$insertion'): the tile's clock range is missing"
}

estimate_parasitics -placement

# macros off the clock net
# Left on it, the tiles and SRAMs would get a macro tree of their own, unbalanced against the
# flops. The tiles take the tree below and the SRAMs hang on the register tree's leaves.
set clock_net [$block findNet clk]
set tiles {}
set srams {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  switch [[$inst getMaster] getName] {
    fbc_tile { lappend tiles $inst }
    fakeram_256x64 { lappend srams $inst }
    default { continue }
  }
  $iterm disconnect
}
if {[llength $tiles] != 8 || [llength $srams] != 8} {
  error "found [llength $tiles] tiles and [llength $srams] SRAMs on clk"
}

# Flops in the outer channels
# The stall and reset copies and the compare stages' own flops sit beside the tiles they serve, up
# to 330 um from the center. On the register tree they came 110 to 170 ps after the mean, so each
# outer channel's flops come off clk here and later hang on a leaf of the tile tree in that channel.
proc span {name} {
  set box [[ord::get_db_block] findInst $name]
  return [list [[$box getBBox] xMin] [[$box getBBox] xMax]]
}
set channel_flops {}
foreach side {w e} {
  foreach index {1 2 3} {
    set inner [span u_tile_$side[expr {$index - 1}]]
    set outer [span u_tile_$side$index]
    if {$side eq "w"} {
      set low [lindex $outer 1]
      set high [lindex $inner 0]
    } else {
      set low [lindex $inner 1]
      set high [lindex $outer 0]
    }
    set pins {}
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(SDFH|DFFASR)} [[$inst getMaster] getName]]} continue
      set x [lindex [$inst getLocation] 0]
      if {$x >= $low && $x <= $high} { lappend pins $iterm }
    }
    foreach iterm $pins { $iterm disconnect }
    dict set channel_flops $side$index $pins
    puts "clock: [llength $pins] flops in the channel of u_tile_$side$index"
  }
}

# channel centers beside each tile's clock pin, and the pins' height
set channel_x {}
set pin_ys {}
foreach side {w e} {
  foreach index {0 1 2 3} {
    set box [[[$block findInst u_tile_$side$index] findITerm clk] getBBox]
    dict set channel_x $side$index [expr {($side eq "w" ? [$box xMax] + 6.0 * $dbu : [$box xMin] - 6.0 * $dbu) / double($dbu)}]
    lappend pin_ys [expr {double([$box yMin]) / $dbu}]
  }
}
set tree_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
set root_x [expr {([dict get $channel_x w1] + [dict get $channel_x e1]) / 2.0}]


# Test clock mux
# In shift mode the mux hands clk to the register block. Left on clk, its clock input was a sink
# of the register tree, which padded it to the registers' arrival, and the register block's own
# tree then came on top: those registers were clocked 940 ps after the core's and shift-mode hold
# failed by as much (run p10). Its gate on clk comes off the net here, both cells move beside the
# tile tree's root, and the gate is fed from the clock port later, padded so that the register
# block's arrival in shift mode meets the middle of the core's.
set clock_mux [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets apb_clock] \
  -filter "direction == output"]]]
set test_gate ""
foreach iterm [$clock_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set source [driver [$iterm getNet]]
  if {$source eq ""} continue
  foreach input [$source getITerms] {
    if {[$input isInputSignal] && [$input getNet] eq $clock_net} {
      set test_gate $source
      set test_clock_pin $input
    }
  }
}
if {$test_gate eq ""} {
  error "no gate on clk in front of the test clock mux [$clock_mux getName]"
}
$test_clock_pin disconnect
foreach {inst dx} [list $test_gate -4.0 $clock_mux -2.0] {
  $inst setLocation [ord::microns_to_dbu [expr {$root_x + $dx}]] [ord::microns_to_dbu [expr {$tree_y - 3.0}]]
}
puts "clock: test clock mux [$clock_mux getName] and its gate [$test_gate getName] beside the tile tree's root"
detailed_placement

# register tree
# The test clock mux is held against repair, but the tree builder must rewire its inputs.
$clock_mux setDoNotTouch 0
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets
$clock_mux setDoNotTouch 1

# The tree builder clones the mux like a clock gate, and the registers behind a clone lose the
# generated clock pclk that the SDC puts on the mux output. Each clone's branch goes back on the
# mux itself.
set mux_net [[$clock_mux findITerm Y] getNet]
foreach inst [$block getInsts] {
  if {![string match "clone_*_[$clock_mux getName]" [$inst getName]]} continue
  set clone_net [[$inst findITerm Y] getNet]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $mux_net
  }
  puts "clock: [$inst getName] merged back into [$clock_mux getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
}

# APB root
# The mux is a plain AO21 cell, and on its own it drove the merged branches' roots 650 ps apart at
# FF, which broke hold on the APB outputs against their mean. A root buffer beside it drives them.
estimate_parasitics -placement
set mux_loads [lmap iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal]} continue
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [get_pins $mux_loads] -buffer_name clk_apb_root \
  -net_name apb_clock_root
set apb_root [[lindex [lmap iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}] 0] getInst]
$apb_root setLocation {*}[$clock_mux getLocation]
puts "clock: [$apb_root getName] drives [llength $mux_loads] roots of the APB tree"

# SRAMs on the nearest leaf
# A leaf is a tree buffer that drives flops and is reached from the root through buffers alone,
# so no clock gate stands between the SRAM and the tree.
set leaves {}
set front [list $clock_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFFASR)} $master]} {
        if {[lsearch -exact $leaves $net] < 0 && $net ne $clock_net} { lappend leaves $net }
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
  }
  set front $next
}
set sram_groups {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set best ""
  foreach net $leaves {
    lassign [[driver $net] getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  dict lappend sram_groups $best $sram
}

# Tree to the tiles
# The tiles' clock pins face the center from the channels, 75.9 um apart. A chained trunk added up
# its routing errors tile by tile (about 85 ps a tile once routed, run p10), so the tiles now hang on
# a tree in which every pin is reached through the same four buffers over the same kind of wire:
# the root at the middle of the center, one branch buffer a side in the second channel out, which
# drives two pair buffers a channel either side of it, each driving the leaves of two neighbouring
# channels. Every net of a level has the same length, save the last, where a pair buffer's own
# channel is 0 um away and the next one 75.9 um. All buffers stand in the channels and the center.
set tree_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(LEAF_BUFFER)]
proc add_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The wide wire keeps the tree's resistance low on the long branches over the tiles. M6 and M7
# allow 0.16 um but not 0.064 um (width table), and a wire of 0.16 um needs 0.072 um to the next.
create_ndr -name clock_tree_wide -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
set wide_rule [$block findNonDefaultRule clock_tree_wide]
proc tree_net {name} {
  set net [clock_net $name]
  $net setNonDefaultRule $::wide_rule
  return $net
}

set root_net [tree_net clk_tree_top]
add_buffer $tree_master clk_tree_root $root_x $tree_y $clock_net $root_net
set feed {}
foreach side {w e} {
  set branch_net [tree_net clk_tree_$side]
  add_buffer $tree_master clk_tree_buffer_$side [dict get $channel_x ${side}1] [expr {$tree_y + 3.0}] $root_net $branch_net
  foreach {pair first second} {01 0 1 23 2 3} {
    set pair_net [tree_net clk_tree_$side$pair]
    add_buffer $tree_master clk_tree_buffer_$side$pair [dict get $channel_x $side[expr {$pair eq "01" ? 0 : 2}]] \
      [expr {$tree_y + 1.0}] $branch_net $pair_net
    foreach index [list $first $second] {
      dict set feed $side$index $pair_net
      set pin [[$block findInst u_tile_$side$index] findITerm clk]
      set leaf [clock_net clk_tile_$side$index]
      add_buffer $leaf_master clk_leaf_$side$index [dict get $channel_x $side$index] [expr {$tree_y - 1.0}] \
        $pair_net $leaf
      $pin connect $leaf
    }
  }
}
puts "clock: tile tree from ([format %.1f $root_x], [format %.1f $tree_y]) um, channels\
  [join [lmap key [dict keys $channel_x] { format %s=%.1f $key [dict get $channel_x $key] }] { }]"

# the test clock mux's gate, fed from the port beside the root
set test_feed_net [clock_net clk_test_feed]
add_buffer $leaf_master clk_test_feed_buffer [expr {$root_x - 6.0}] [expr {$tree_y - 3.0}] $clock_net $test_feed_net
$test_clock_pin connect $test_feed_net
# Channel leaves
proc first_register {net} {
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDFH|DFFASR)} [[$inst getMaster] getName]]} {
          return [$inst getName]/CLK
        }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    set front $next
  }
  error "no register below [$net getName]"
}
dict for {channel pins} $channel_flops {
  if {![llength $pins]} continue
  set xs [lmap iterm $pins { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $pins { lindex [[$iterm getInst] getLocation] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set net [clock_net clk_channel_$channel]
  add_buffer $leaf_master clk_channel_$channel $x $y [dict get $feed $channel] $net
  foreach iterm $pins { $iterm connect $net }
}

# Gate leaves
# The reach is measured from the tile's edge. At 12 um it left the center's front stages (the west
# and east compare nodes and the launch gates, 14 to 23 um from W0 and E0) on the register tree,
# where a leaf in the channel E0|E1 fed the east node's gate 88 um away across tile E0: at global
# route that gate came 97 ps late and hold failed by 96 ps into it from the E0|E1 node (run p9).
set gate_reach 24
# The compare stages' clock gates stand in the channels, and the tree builder served them from
# leaves up to 170 um away across a tile. With global routing parasitics their gated flops came
# 200 ps after the mean at FF and hold failed by 176 ps, so each channel's gates move, with the trees
# the builder made behind them, to leaves of the tile tree in that channel. Each gate has a leaf of its
# own: gates that shared one leaf, balanced on a single flop, left their flops from 165 ps early to
# 10 ps late of the mean (run p8), since the trees behind the gates differ in depth.
set emptied {}
foreach side {w e} {
  foreach index {0 1 2 3} {
    set box [[$block findInst u_tile_$side$index] getBBox]
    if {$side eq "w"} {
      set low [$box xMax]
      set high [expr {$low + $::gate_reach * $dbu}]
    } else {
      set high [$box xMin]
      set low [expr {$high - $::gate_reach * $dbu}]
    }
    set gates {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set x [lindex [$inst getLocation] 0]
      if {$x >= $low && $x <= $high} { lappend gates $inst }
    }
    if {![llength $gates]} continue
    set number 0
    foreach gate $gates {
      lassign [$gate getLocation] x y
      set name clk_gates_$side${index}_$number
      set net [clock_net $name]
      add_buffer $leaf_master $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [dict get $feed $side$index] $net
      set pin [$gate findITerm CLK]
      lappend emptied [$pin getNet]
      $pin disconnect
      $pin connect $net
      set registers [registers_below [[$gate findITerm GCLK] getNet]]
      puts "clock: [$gate getName] with [llength $registers] registers on $name"
      incr number
    }
  }
}

# SRAM leaves
# Hung on the nearest leaf itself, two SRAM clock pins (25 fF each) loaded it with 64 fF, and the
# SRAMs and that leaf's flops came 50 to 65 ps after the register mean (run p9); a BUFx4 for two
# SRAMs took 109 ps. Each SRAM gets a tree-sized leaf of its own instead, balanced like the other
# leaves. Driven from the nearest leaf's input, such leaves still came 45 ps late, so they are
# driven from one level higher and padded to the mean.
set number 0
dict for {near members} $sram_groups {
  set parent [[[driver $near] findITerm A] getNet]
  set above [driver $parent]
  if {$above ne "" && [string match BUF* [[$above getMaster] getName]]} {
    set parent [[$above findITerm A] getNet]
  }
  foreach sram $members {
    set box [[$sram findITerm clk] getBBox]
    set name clk_sram_$number
    set net [clock_net $name]
    add_buffer $tree_master $name [expr {double([$box xMin]) / $dbu - 3.0}] [expr {double([$box yMin]) / $dbu}] \
      $parent $net
    [$sram findITerm clk] connect $net
    puts "clock: [$sram getName] on $name, beside [$near getName]"
    incr number
  }
}

# Clock gates in the center
# The tree builder gives each gate's registers a tree of its own, which it does not balance against
# the register tree: the west tag gate's registers came 37 ps ahead of the mean (run p9). Each
# core clock gate that stayed on the builder's tree is a target of the balance, padded in front of
# its clock pin.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match clk_gates_* [[[$inst findITerm CLK] getNet] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  if {"clk" ni $clocks} continue
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  puts "clock: [$inst getName] with [llength $registers] registers stays on the register tree"
}

# Tree buffers that the move left without loads go, and so do their drivers in turn.
while {[llength $emptied]} {
  set next {}
  set by_name {}
  foreach net $emptied {
    dict set by_name [$net getName] $net
  }
  # by name, since the handles' order follows memory addresses and would change the database run to run
  foreach name [lsort [dict keys $by_name]] {
    set net [dict get $by_name $name]
    if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
    set buffer [driver $net]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
    lappend next [[$buffer findITerm A] getNet]
    puts "clock: [$buffer getName] removed, its loads gone"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set emptied $next
}

# Trees behind gates, one channel a leaf
# The compare node between W3 and W2 has registers in the channels on both sides of tile W1. The
# tree builder mixed them in its leaves and placed the gate's tree at the core's bottom edge, 40 to
# 70 um from the registers (run p14: leaves of 115 to 121 um). Routed, one such leaf on run p13
# drove 13 registers back across W1 and broke the 60 ps clock slew limit at TT on 37 pins. Each
# leaf of a tree behind a gate or the test clock mux now serves one channel: the registers of
# every other channel get a leaf of their own, driven from the same net as the leaf they left, at
# their centroid. Every buffer of these trees then moves beside its loads, leaves first: a leaf to
# its registers' centroid, a buffer above to its load nearest its loads' centroid, which keeps it
# in a channel. The register tree on clk stays as built.
set tile_edges [lsort -integer [lmap tile $tiles { [$tile getBBox] xMax }]]
proc region_of {x} {
  set region 0
  foreach edge $::tile_edges { if {$x >= $edge} { incr region } }
  return $region
}
proc gated_tree_buffer {inst} {
  if {![string match clkbuf_* [$inst getName]] && ![string match clk_split_* [$inst getName]]} { return 0 }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output ne "NULL" && ![string match *_clk [$output getName]]}]
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}
set split_count 0
foreach inst [$block getInsts] {
  if {![gated_tree_buffer $inst]} continue
  set by_region {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDFH|DFFASR)} [[[$iterm getInst] getMaster] getName]]} continue
    dict lappend by_region [region_of [lindex [pin_xy $iterm] 0]] $iterm
  }
  if {[dict size $by_region] < 2} continue
  set keep [lindex [lsort -integer -decreasing -index 1 [lmap {region pins} $by_region { list $region [llength $pins] }]] 0 0]
  dict for {region pins} $by_region {
    if {$region == $keep} continue
    set xs [lmap iterm $pins { lindex [pin_xy $iterm] 0 }]
    set ys [lmap iterm $pins { lindex [pin_xy $iterm] 1 }]
    set name clk_split_$split_count
    set net [clock_net $name]
    add_buffer [$inst getMaster] $name [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}] [[$inst findITerm A] getNet] $net
    foreach iterm $pins { $iterm disconnect; $iterm connect $net }
    puts "clock: [llength $pins] registers of [[[$inst findITerm Y] getNet] getName] in channel $region on $name"
    incr split_count
  }
}
# levels from the leaves up
set levels {}
set pending [lmap inst [$block getInsts] { if {![gated_tree_buffer $inst]} continue; set inst }]
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    set level 0
    set ready 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![gated_tree_buffer $load]} continue
      if {![dict exists $levels [$load getName]]} { set ready 0; break }
      set level [expr {max($level, [dict get $levels [$load getName]] + 1)}]
    }
    if {$ready} { dict set levels [$inst getName] $level } else { lappend next $inst }
  }
  if {[llength $next] == [llength $pending]} { error "gated clock trees: loop among [llength $next] buffers" }
  set pending $next
}
set moved 0
foreach {name level} [lsort -integer -stride 2 -index 1 $levels] {
  set inst [$block findInst $name]
  set loads {}
  set dummies {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} { lappend dummies [$iterm getInst]; continue }
    lappend loads [pin_xy $iterm]
  }
  if {![llength $loads]} continue
  set cx [expr {[tcl::mathop::+ {*}[lmap xy $loads { lindex $xy 0 }]] / double([llength $loads])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap xy $loads { lindex $xy 1 }]] / double([llength $loads])}]
  if {$level > 0} {
    set best ""
    foreach xy $loads {
      set distance [expr {abs([lindex $xy 0] - $cx) + abs([lindex $xy 1] - $cy)}]
      if {$best eq "" || $distance < $best} { set best $distance; lassign $xy tx ty }
    }
    set cx $tx
    set cy $ty
  }
  lassign [$inst getLocation] x y
  if {abs($x - $cx) + abs($y - $cy) < 10 * $dbu} continue
  set x [expr {int($cx)}]
  set y [expr {int($cy)}]
  $inst setLocation $x $y
  foreach dummy $dummies { $dummy setLocation $x $y }
  incr moved
}
puts "clock: $split_count leaves split by channel, $moved buffers of the gated trees moved beside their loads"
detailed_placement

# Constraints against the built tree
# Port budgets count from the mean arrival at the flops, which only the built tree gives.
set clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
estimate_parasitics -placement

# Balance
# The middle of the tiles' flop arrivals sits TILE_INSERTION behind their clk pins, so each pin must
# see the clock that much ahead of the top's registers. The balance works on their mean, which
# moves little as single groups are padded; the range and its middle are reported at the end. While
# every tile is early, a chain in front of the tile tree's root delays them all; a pin that is early
# on its own gets a chain in front of its leaf, and when a tile is late, a chain in front of the
# register tree's root delays the top instead. Chains go in a round at a time, sized from the
# measured gaps.
set tile_pins [lmap tile $tiles { string cat [$tile getName] /clk }]
set targets [clock_targets $insertion]
balance_clock $targets 6 {
  detailed_placement
  estimate_parasitics -placement
}
# APB balance
# The APB registers sit both by the east pins and at the center, and the tree builder gave the two
# groups roots of their own (the clone merged above), 270 ps apart at FF. Chains in front of the
# early roots bring each root's registers to the latest.
set apb_roots {}
foreach iterm [[[$apb_root findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {^(SDFH|DFFASR)} [[$inst getMaster] getName]]} continue
  dict set apb_roots [$inst getName] [first_register [[$inst findITerm Y] getNet]]
}
for {set round 0} {$round < 4} {incr round} {
  set arrivals [lmap {root sample} $apb_roots { arrival $sample ss }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts "clock: APB round $round, roots' registers at [join [lmap a $arrivals { format %.1f $a }] { }] ps"
  set padded 0
  foreach {root sample} $apb_roots arrival $arrivals {
    set count [expr {int(round(($latest - $arrival) / 18.0))}]
    if {$count <= 0} continue
    set root_pin [list $root/A]
    chain_in_front $root_pin $count clk_apb_pad
    incr padded $count
  }
  if {!$padded} break
  detailed_placement
  estimate_parasitics -placement
}

# Shift-mode balance
# The functional constraints hold test_mode low, so the register block's shift-mode arrival is
# put together from its parts: clk at the mux's gate, the gate itself (about 25 ps at SS), and the
# mux and register block tree as pclk sees them. A chain in front of the gate's feed brings it to
# the mean of the core's registers.
set apb_registers {}
foreach iterm [[[$apb_root findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {^(SDFH|DFFASR)} [[$inst getMaster] getName]]} {
    lappend apb_registers [$inst getName]/CLK
  } else {
    lappend apb_registers {*}[registers_below [[$inst findITerm Y] getNet]]
  }
}
set mux_pclk_pin ""
foreach iterm [$clock_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set pin [$clock_mux getName]/[[$iterm getMTerm] getName]
  if {"pclk_pin" in [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]} { set mux_pclk_pin $pin }
}
if {$mux_pclk_pin eq ""} {
  error "no pclk input on the test clock mux [$clock_mux getName]"
}
set test_pin [$test_gate getName]/[[$test_clock_pin getMTerm] getName]
set feed_loads [list $test_pin]
set test_delays 0
for {set round 0} {$round < 4} {incr round} {
  set apb_tree [expr {[group_arrival $apb_registers ss] - [arrival $mux_pclk_pin ss]}]
  set shift_arrival [expr {[arrival $test_pin ss] + 25.0 + $apb_tree}]
  set middle [mean_clock_arrival clk ss]
  set count [expr {int(round(($middle - $shift_arrival) / $::step))}]
  puts "clock: shift round $round, register block at [format %.1f $shift_arrival] ps against the core's mean\
    [format %.1f $middle] ps ([llength $apb_registers] registers, [format %.1f $apb_tree] ps behind the mux)"
  if {$count <= 0} break
  set feed_loads [chain_in_front $feed_loads $count clk_test_delay]
  incr test_delays $count
  detailed_placement
  estimate_parasitics -placement
}
puts "clock: $test_delays delay buffers in front of the test clock mux"

report_clock_skew -setup -corner ss
report_clock_skew -hold -corner ff
report_balance $targets
foreach corner {ss ff} {
  set mean [register_middle $corner]
  foreach pin $tile_pins {
    puts "clock: $corner [format %-14s $pin] [format %6.1f [arrival $pin $corner]] ps, register middle [format %.1f $mean] ps"
  }
}
puts "clock: $delay_buffers delay buffers"

# setup at SS, hold at FF
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/common/check_supply.tcl
write_db $::env(OUTPUT)

source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/report.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl
