# Yosys synthesis to ASAP7 LVT scan flops
yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# libraries at SS
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

foreach lib [concat $cell_libs $seq_lib] {
  read_liberty -lib $lib
}
foreach lib [split [string trim $::env(EXTRA_LIBS_SS)]] {
  if {$lib ne ""} { read_liberty -lib $lib }
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# elaborate
set parameters {}
foreach setting [split [string trim $::env(SYNTH_PARAMS)]] {
  if {$setting ne ""} { lappend parameters -G $setting }
}
read_slang -D SYNTHESIS --top $design {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis
# Adders go through a Kogge-Stone carry unit and stay out of the kit's full adder cells, which are slow at SS.
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire -suffix _reg t:\$_DFF*

# flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints

set libs {}
foreach lib $cell_libs {
  lappend libs -liberty $lib
}
abc -D $::env(ABC_DELAY) {*}$libs {*}$dont_use -constr $build/abc.constr

setundef -zero
splitnets
opt_clean -purge

# scan flops
# SDFH has the same CLK, D and QN pins as the DFFHQN that dfflibmap chose. SE goes to the scan
# enable port, and SI stays at 0 until the chains are stitched.
yosys cd $design
foreach size {1 2 3} {
  chtype -set SDFHx${size}_ASAP7_75t_L t:DFFHQNx${size}_ASAP7_75t_L
}
foreach cell [tee -q -s result.string select -list t:SDFHx*_ASAP7_75t_L] {
  set name [string range $cell [string length $design/] end]
  connect -port $name SE $::env(SCAN_ENABLE)
  connect -port $name SI 1'b0
}

# Flops that drive no named wire take the module and line of their source.
set count 0
foreach cell [tee -q -s result.string select -list t:SDFHx*_ASAP7_75t_L n:\$* %i] {
  set name [string range $cell [string length $design/] end]
  set module flop
  set line 0
  regexp {([A-Za-z0-9_]+)\.sv:(\d+)} [rtlil::get_attr -string $design $name src] -> module line
  yosys rename $name ${module}_${line}_reg_[incr count]
}
yosys cd

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# reports and netlist
tee -q -o $build/synth_check.txt check -mapped
tee -o $build/synth_stat.txt stat {*}$libs -liberty $seq_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
