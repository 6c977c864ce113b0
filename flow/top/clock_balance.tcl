# Clock balance of the tile tree, the channel leaves and the center's groups, shared by the clock and
# global route stages

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# Every register clock pin below a net, through buffers, inverters and clock gates
proc registers_below {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDFH|DFFASR)} [[$inst getMaster] getName]]} {
          lappend found [$inst getName]/CLK
          continue
        }
        foreach output {Y GCLK} {
          set pin [$inst findITerm $output]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
      }
    }
    set front $next
  }
  if {![llength $found]} { error "no register below [$net getName]" }
  return $found
}

# Arrival midway between early and late, as the top's mean counts it. With SS and FF loaded, the
# late arrival is SS's and the early one FF's, each with its 5% derate.
proc arrival {pin corner} {
  if {$corner eq "ss"} {
    return [expr {[get_property [get_pins $pin] arrival_max_rise] / 1.05}]
  }
  return [expr {[get_property [get_pins $pin] arrival_min_rise] / 0.95}]
}

# mean arrival of a group of pins
proc group_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [arrival $pin $corner]}] }
  return [expr {$sum / [llength $pins]}]
}

# Middle of the top's register arrivals, which the middle of the tiles' flop arrivals lines up with
proc register_middle {corner} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {![regexp {^(SDFH|DFFASR)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lappend arrivals [arrival [get_full_name $pin] $corner]
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# Delay buffers in front of a load, or of the chain that an earlier round put there. The stage's
# tag keeps the names of later stages apart from the clock stage's.
set delay_buffers 0
set buffer_tag [expr {[info exists ::env(CLOCK_BUFFER_TAG)] ? $::env(CLOCK_BUFFER_TAG) : ""}]
proc chain_in_front {loads count prefix} {
  set block [ord::get_db_block]
  set prefix $::buffer_tag$prefix
  for {set i 0} {$i < $count} {incr i} {
    # A single load goes as its name alone: wrapped in a list, an escaped bracket is escaped twice.
    set pins [expr {[llength $loads] == 1 ? [get_pins [lindex $loads 0]] : [get_pins $loads]}]
    insert_buffer -buffer_cell $::env(PAD_BUFFER) -load_pins $pins \
      -buffer_name ${prefix}_$::delay_buffers -net_name $prefix
    incr ::delay_buffers
    set load [lindex $loads 0]
    set loads [list [[driver [[[$block findInst [file dirname $load]] findITerm [file tail $load]] getNet]] getName]/A]
  }
  return $loads
}

# Targets of the balance, found by the names the clock stage gives its leaves: each tile's clk pin,
# due the tile's insertion ahead of the register mean, and the registers of each channel leaf, gate
# leaf, SRAM leaf and center clock gate, whose mean is due at the register mean. Each target is
# padded in front of its leaf.
proc clock_targets {insertion} {
  set block [ord::get_db_block]
  set targets {}
  foreach tile {w3 w2 w1 w0 e0 e1 e2 e3} {
    set pin [[$block findInst u_tile_$tile] findITerm clk]
    dict set targets u_tile_$tile/clk [list $insertion [list u_tile_$tile/clk] [[driver [$pin getNet]] getName]/A]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clk_(channel_[we]\d|gates_[we]\d_\d+)$} $name]} {
      dict set targets [string range $name 4 end] [list 0.0 [registers_below [[$inst findITerm Y] getNet]] $name/A]
    } elseif {[regexp {^clk_sram_\d+$} $name]} {
      set pins [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]
      dict set targets [string range $name 4 end] [list 0.0 $pins $name/A]
    } elseif {[string match ICG* $master]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {[string match clk_gates_* [$clock_net getName]]} continue
      if {"clk" ni [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]} continue
      dict set targets gate_$name [list 0.0 [registers_below [[$inst findITerm GCLK] getNet]] $name/CLK]
    }
  }
  return $targets
}

# The top's delay goes in front of every root on clk but the tile tree's and the test clock mux's
# feed, and the tile tree's delay in front of its root or the chain already there.
proc clock_roots {} {
  set top_roots {}
  set tree_root {}
  foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    set pin $name/[[$iterm getMTerm] getName]
    if {[regexp {^([a-z_]*clk_tree_delay_\d+|clk_tree_root)$} $name]} {
      lappend tree_root $pin
    } elseif {![regexp {^clk_test_} $name] && ![regexp {clk_test_delay_\d+$} $name]} {
      lappend top_roots $pin
    }
  }
  if {[llength $tree_root] != 1} { error "tile tree root on clk: $tree_root" }
  return [list $top_roots $tree_root]
}

# A late center gate moves one level up the register tree: its clock pin leaves the leaf for the
# net in front of the leaf's buffer. Run p14's global route stage left the code FIFO's gates up to
# 31 ps late, since padding only delays the early ones. Returns 1 if the gate moved.
proc hoist_gate {pin} {
  set block [ord::get_db_block]
  set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
  set buffer [driver [$iterm getNet]]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
  set above [[$buffer findITerm A] getNet]
  if {[$above getName] eq "clk"} { return 0 }
  set leaf [$iterm getNet]
  $iterm disconnect
  $iterm connect $above
  puts "clock: [file dirname $pin] moved up from [$leaf getName] to [$above getName]"
  if {![llength [lmap load [$leaf getITerms] { if {![$load isInputSignal]} continue; set load }]]} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
  }
  return 1
}

# Rounds of padding, each sized from the delay a buffer added in the round before. Every kind of
# chain uses the same cell, so one step serves all; 18 ps is a BUFx2 driving its like at SS. After
# each round the refresh script legalizes and estimates again.
proc balance_clock {targets rounds refresh} {
  lassign [clock_roots] top_roots tree_root
  set tile_pins [lmap key [dict keys $targets] { if {![string match u_tile_* $key]} continue; set key }]
  set ::step 18.0
  set register_delays 0
  set tree_delays 0
  set pad_count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [mean_clock_arrival clk ss]
    set arrivals [lmap key [dict keys $targets] { group_arrival [lindex [dict get $targets $key] 1] ss }]
    set tile_arrivals [lmap pin $tile_pins { arrival $pin ss }]
    if {$register_delays} {
      set ::step [expr {max(5.0, ($mean - $last_mean) / $register_delays)}]
    }
    if {$tree_delays} {
      set gained [expr {[tcl::mathop::+ {*}$tile_arrivals] - [tcl::mathop::+ {*}$last_tile_arrivals]}]
      set ::step [expr {max(5.0, $gained / [llength $tile_pins] / $tree_delays)}]
    }
    if {$pad_count} {
      set gained [tcl::mathop::+ {*}[lmap key [dict keys $targets] a $arrivals b $last_arrivals {
        if {$key ni $padded} continue
        expr {$a - $b}
      }]]
      set ::step [expr {max(5.0, $gained / $pad_count)}]
    }
    set gaps [lmap key [dict keys $targets] arrival $arrivals {
      expr {$arrival - ($mean - [lindex [dict get $targets $key] 0])}
    }]
    set latest [tcl::mathfunc::max {*}$gaps]
    set earliest [tcl::mathfunc::min {*}$gaps]
    # Only a late tile pin is helped by delaying the register tree; a late group under that tree
    # moves with it.
    set latest_tile [tcl::mathfunc::max {*}[lmap key [dict keys $targets] gap $gaps {
      if {$key ni $tile_pins} continue
      set gap
    }]]
    puts "clock: round $round, register mean [format %.1f $mean] ps, targets [format %+.1f $earliest]\
      to [format %+.1f $latest] ps from due"
    set ranked [lsort -real -index 1 [lmap key [dict keys $targets] gap $gaps { list $key $gap }]]
    puts "clock: earliest [lmap item [lrange $ranked 0 2] { format {%s %+.1f} {*}$item }]"
    puts "clock: latest [lmap item [lrange $ranked end-2 end] { format {%s %+.1f} {*}$item }]"
    set last_mean $mean
    set last_arrivals $arrivals
    set last_tile_arrivals $tile_arrivals
    set register_delays 0
    set tree_delays 0
    set pad_count 0
    set padded {}
    set hoisted 0
    if {$latest_tile > 10} {
      set register_delays [expr {int(ceil($latest_tile / $::step))}]
      set top_roots [chain_in_front $top_roots $register_delays clk_register_delay]
    } elseif {$latest_tile < -10} {
      # With every tile early, one chain in front of the tree's root delays all branches alike.
      set tree_delays [expr {int(round(-$latest_tile / $::step))}]
      set tree_root [chain_in_front $tree_root $tree_delays clk_tree_delay]
    } elseif {$earliest < -10 || $latest > 10} {
      foreach key [dict keys $targets] gap $gaps {
        set leaf [lindex [dict get $targets $key] 2]
        if {$gap > 10 && [string match gate_* $key]} {
          incr hoisted [hoist_gate $leaf]
          continue
        }
        set count [expr {int(round(-$gap / $::step))}]
        if {$count <= 0} continue
        chain_in_front [list $leaf] $count clk_pad_[regsub -all {[^A-Za-z0-9_]+} [file dirname $leaf] _]
        incr pad_count $count
        lappend padded $key
      }
      if {!$pad_count && !$hoisted} break
    } else {
      break
    }

    # Legalizing the new buffers moves the tree's arrivals by up to 20 ps, so each round measures
    # the legal placement.
    uplevel #0 $refresh
  }
}

# Each target's arrival against its due time, at SS
proc report_balance {targets} {
  set mean [mean_clock_arrival clk ss]
  dict for {key entry} $targets {
    lassign $entry due pins
    set arrivals [lmap pin $pins { arrival $pin ss }]
    puts "clock: ss [format %-32s $key] [format %4d [llength $pins]] pins, [format %6.1f [tcl::mathfunc::min {*}$arrivals]]\
      to [format %6.1f [tcl::mathfunc::max {*}$arrivals]] ps, due [format %6.1f [expr {$mean - $due}]] ps"
  }
}
