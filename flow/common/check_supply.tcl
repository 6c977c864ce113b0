# Every supply pin on its net, and both nets whole
global_connect

set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are not connected"
}

# Cells that are not legalized yet don't touch the rails, so only the grid itself is checked then.
if {![info exists grid_check]} {
  set grid_check {}
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_check
}
