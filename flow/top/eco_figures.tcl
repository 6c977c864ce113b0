# Figures of the ECO stage, before and after its repair

# Shift-mode hold, a session a corner (flow/top/shift_check.tcl)
# The functional constraints hold scan_en low, so the repair below does not see the scan hops. Run
# p13's routed top missed them by 71.9 ps at SS and 47.8 ps at FF in sign-off, into
# u_regs.u_config_pull, whose clock comes through the test clock mux, from registers behind the code
# FIFO's clock gates. With scan_en held at 1 the timer passes no edge through a clock gate, so the
# check leaves scan_en free (SHIFT_FREE_INPUTS): held, it found -6.8 ps on p13 and missed those paths.
# Returns {pin {corner slack ...} ...} for every endpoint under the margin.
proc shift_misses {db spef tag} {
  set misses {}
  foreach corner {ss ff} {
    set file $::env(BUILD_DIR)/$::env(STAGE)_shift_${tag}_$corner.txt
    exec env CORNERS=$corner SDC_FILE=$::env(SHIFT_SDC) FREE_INPUTS=$::env(SHIFT_FREE_INPUTS) INPUT=$db SPEF=$spef MISSES=$file \
      openroad -no_init -no_splash -threads 4 -exit $::env(FLOW_DIR)/top/shift_check.tcl >@ stdout 2>@ stderr
    set stream [open $file]
    foreach line [split [string trim [read $stream]] "\n"] {
      if {$line eq ""} continue
      if {![regexp {^(\S+) (-?[\d.]+)$} $line -> pin slack]} {
        error "shift check: unparsed line '$line' in $file"
      }
      dict set misses $pin $corner $slack
    }
    close $stream
  }
  return $misses
}
proc worst_of {misses corner} {
  set worst ""
  dict for {pin slacks} $misses {
    if {![dict exists $slacks $corner]} continue
    set slack [dict get $slacks $corner]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "met" : $worst}]
}

# Figures compared before and after, slew and capacitance counted at SS as sign-off counts them
proc misses {check} {
  sta::redirect_string_begin
  report_check_types $check -violators -corner ss
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}
proc figures {} {
  return [list [misses -max_slew] [misses -max_capacitance] [format %.1f [worst_slack -max -corner ss]] \
    [format %.1f [worst_slack -min -corner ff]]]
}
