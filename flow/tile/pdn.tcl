# Tile power grid, ending in M5 straps that are the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins M5

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# straps
# A VDD and VSS pair every 5.184 um (108 M5 tracks), the pair centred in the outline. The top's M8
# straps land on these with via stacks wherever they cross, so it needs only this pitch and the
# tile's LEF pins. Straps of 0.12 um every 10.368 um dropped 0.95% at the tile's 11.4 mW against its
# 0.75% share. Halving the pitch shortens the rails' run to a strap, and the wider strap carries the
# current down from the M8 landings, which stand 11.52 um apart on each rail.
set pitch 5.184
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set strap 0.312
set spacing 0.072
set pair [expr {2 * $strap + $spacing}]
set pairs [expr {int(($width - $pair) / $pitch) + 1}]
set offset [expr {($width - ($pairs - 1) * $pitch - $pair) / 2}]
add_pdn_stripe -grid tile -layer M5 -width $strap -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid tile -layers {M1 M2}
# One column of cuts a stack keeps the M3 and M4 landings narrow. Stacks as wide as the strap closed
# the M3 tracks under every strap and left the router with shorts it could not clear.
add_pdn_connect -grid tile -layers {M2 M5} -max_columns 1

pdngen
