# Libraries, design, constraints and parasitics of a stage
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# names in the SDC that match nothing stop the run
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    ::sta::sta_error $id $message
  }
  ::sta::sta_warn_plain $id $message
}
suppress_message STA 1212

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}

# timing views, SS for setup and FF for hold
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
  }
  foreach lib $::env(EXTRA_LIBS_$process) {
    read_liberty -corner $corner $lib
  }
}

# design
set input $::env(INPUT)
if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design $::env(DESIGN)
} else {
  read_db $input
}

source $::env(FLOW_DIR)/common/constraints.tcl

# parasitics
# Clock nets are estimated on M5 (19 ohm/um) rather than the platform's mixed 51 ohm/um, since
# the tree is routed there.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

set_dont_use $::env(DONT_USE)
