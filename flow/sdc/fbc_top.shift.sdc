# fbc_top, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Every flop shifts, and the test clock mux gives the register block clk in place of pclk.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# scan chains
set_input_delay {*}$core -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports
# They are held at half the shift period like the chains, so that no register input is left
# untimed while the flops shift.
set functional_inputs [get_ports {pix_* smp_* enc_axi_* dec_axi_* apb_*} -filter "direction == input"]
set functional_outputs [get_ports {pix_* smp_* enc_axi_* dec_axi_* apb_*} -filter "direction == output"]
set_input_delay {*}$core -max 5000 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max 5000 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# resets
# rst_n and presetn are asynchronous at the pins and go only into their reset synchronizers, so
# each is bounded by one shift period and has no hold check.
set_input_delay {*}$core 0 [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
