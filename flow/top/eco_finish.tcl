# Last part of the ECO stage: antennas, supply check, extraction, figures and the marker check

check_antennas -report_file $::env(BUILD_DIR)/$::env(STAGE)_antenna.rpt
set routed [clock seconds]

# The database is written before extraction drops the router's patches, and takes the stage's name
# only once the marker check below has passed.
source $::env(FLOW_DIR)/common/check_supply.tcl
set unchecked [file rootname $::env(OUTPUT)]_unchecked.odb
write_db $unchecked

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(OUTPUT)].spef
}
set after [figures]
set shift_after [shift_misses $unchecked [file rootname $::env(OUTPUT)].spef after]

source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/report.tcl
set stream [open $report a]
puts $stream "\nECO figures                  before    after"
foreach label {"slew misses ss" "capacitance misses ss" "setup WNS ss (ps)" "hold WNS ff (ps)"} \
  old $before new $after {
  puts $stream [format "%-26s %8s %8s" $label $old $new]
}
foreach corner {ss ff} {
  puts $stream [format "%-26s %8s %8s" "shift hold WNS $corner (ps)" [worst_of $shift_before $corner] \
    [worst_of $shift_after $corner]]
}
puts $stream [format "%-26s %8s %8s" "router markers" $markers_before $drc_count]
puts $stream "shift-mode hold buffers $shift_buffers on $shift_padded endpoints; left for want of functional setup slack: [llength $shift_other]"
puts $stream "cells added $added, resized or moved $resized, nets routed again $rerouted_nets"
puts $stream [format "minutes: repair %.1f, route %.1f, total %.1f" [expr {($repaired - $started) / 60.0}] \
  [expr {($routed - $repaired) / 60.0}] [expr {([clock seconds] - $started) / 60.0}]]
close $stream

if {$drc_count > $markers_before} {
  error "the ECO left $drc_count router markers against $markers_before before it"
}
file rename -force $unchecked $::env(OUTPUT)
