# fbc_top, functional mode (ps, fF)

# clk
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
# The register block is clocked through the test clock mux, whose output drives apb_clock. The
# timer's check for registers with several clocks ignores the constant select and would see clk
# there as well, so pclk is defined again at the mux output as a generated clock.
create_clock -name pclk_pin -period 5000 [get_ports pclk]
create_generated_clock -name pclk -source [get_ports pclk] -combinational \
  [get_pins -of_objects [get_nets apb_clock] -filter "direction == output"]
set_clock_uncertainty -setup 28 [get_clocks {pclk_pin pclk}]
set_clock_uncertainty -hold 8 [get_clocks {pclk_pin pclk}]

# mode
# Scan is off, and the test clock mux passes pclk to the register block.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
# The SRAM has a typical view only, so it carries 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# pixel input
set_input_delay {*}$core -max 380 [get_ports {pix_valid pix_data[*] pix_last}]
set_input_delay {*}$core -min 0 [get_ports {pix_valid pix_data[*] pix_last}]
set_output_delay {*}$core -max 380 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# sampler output
set_input_delay {*}$core -max 380 [get_ports smp_ready]
set_input_delay {*}$core -min 0 [get_ports smp_ready]
set_output_delay {*}$core -max 380 [get_ports {smp_valid smp_data[*] smp_last}]
set_output_delay {*}$core -min 0 [get_ports {smp_valid smp_data[*] smp_last}]

# code write
set_input_delay {*}$core -max 470 [get_ports -filter "direction == input" enc_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" enc_axi_*]
set_output_delay {*}$core -max 470 [get_ports -filter "direction == output" enc_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" enc_axi_*]

# code read
set_input_delay {*}$core -max 470 [get_ports -filter "direction == input" dec_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" dec_axi_*]
set_output_delay {*}$core -max 470 [get_ports -filter "direction == output" dec_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" dec_axi_*]

# registers
set_input_delay {*}$apb -max 2500 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 2500 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# clock crossings
# The configuration and status buses cross through held registers that stay still for the whole
# request and acknowledge handshake, and only the handshake goes through fbc_sync. Each path is
# held to one core period, which is less than the synchronizer's two-flop delay in either domain.
set_max_delay -ignore_clock_latency 943 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# rst_n and presetn are asynchronous at the pins and clear their reset synchronizers' flops. Each fall
# must reach every register of its domain within one period of its own clock, timed from the pin, so
# their input delays take no reference pin: with one, the launch would carry the tree's mean arrival
# that -ignore_clock_latency leaves in. The bound covers the synchronizers' recovery check. The timer
# follows the clear arc on to the rest of the domain only with sta_preset_clear_arcs_enabled, which
# scripts/flat_timing.tcl sets. The release is retimed by the synchronizer, so there is no removal or
# hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# scan
# The chains carry no data in this mode, but the ports still get an outside budget. Each scan input
# runs from the east edge into its tile, as far as tile W3 on the west end. That is about 750 um,
# and on run p10 the same stretch, from tile W3 out to scan_out[1], took 622 ps routed with
# repeaters in the channels, so the inputs get 100 ps. Each chain ends on a flop near its port, so
# the outputs get the AXI4 ports' 470 ps.
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
