# Shift-mode hold at one corner on a routed database and its extracted parasitics, in a session of
# its own: with several corners loaded, the test clock's generated latency mixes them. Every
# endpoint under the margin goes to MISSES as 'pin slack-in-ps'. Run by the ECO stage
# (flow/top/eco.tcl) before and after its repair; SDC_FILE is the shift SDC and CORNERS one corner.
set clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
if {[llength $corners] != 1} {
  error "shift check: one corner a session, got '$corners'"
}
read_spef $::env(SPEF)
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(HOLD_MARGIN)]
set stream [open $::env(MISSES) w]
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  # database names, as the ECO stage finds the pins by them
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "shift check: endpoint [get_full_name [get_property $path endpoint]] is not an instance pin"
  }
  puts $stream "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [format %.1f $slack]"
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
close $stream
set worst_all [worst_slack -min]
puts "shift check: $corners, [llength $paths] endpoints under $::env(HOLD_MARGIN) ps, worst hold [format %.1f $worst_all] ps"
