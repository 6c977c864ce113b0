# fbc_top power grid

# Taps in short rows
# Rows under 14 um (tile channels, SRAM pin channels) can come out of the tap command without a
# tap, so each such row gets one at its west end.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= [ord::microns_to_dbu 14]} continue
  set spans [expr {[dict exists $tapped [$box yMin]] ? [dict get $tapped [$box yMin]] : {}}]
  set covered 0
  foreach span $spans {
    if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} { set covered 1 }
  }
  if {$covered} continue
  set tap [odb::dbInst_create $block $tap_master TAP_SHORT_ROW_$added]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "taps: $added added in short rows"

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Resistance of the top layers
# The platform gives M8 and M9 none, and the drop analysis stops on them (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Top grid
# Rails in the top's own rows, M5 straps over the center and the channels, and the M8 and M9
# mesh over the whole strip. M6 and M7 carry no straps, so they stay free for the buses that
# cross the tiles.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.16 -pitch 11.52 -offset 2.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stacks from M8 carry at most two rows of cuts, so each closes only a few M6 tracks over a tile.
# The wider cut pitch keeps the V6 and V8 cuts apart as the deck requires.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# Their M5 straps are the supply pins, and stacks from the M8 straps land on them.
define_pdn_grid -macro -name tiles -cells fbc_tile -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M5 M8} -max_rows 2 -cut_pitch {0.114 0.114}

# SRAMs
# M5 straps cross the macros' M4 supply pins and reach up to M8.
define_pdn_grid -macro -name srams -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -max_rows 2 -cut_pitch {0.114 0.114}

pdngen
