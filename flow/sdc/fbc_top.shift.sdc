# fbc_top, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Every flop shifts, and the test clock mux gives the register block clk in place of pclk.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# pclk drives only the unselected mux input, so it is held low and carries no clock.
set_case_analysis 0 [get_ports pclk]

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
# They carry nothing while the chains shift and have no budget in this mode. Each gets a delay
# against clk so that it is constrained, and its paths are then left untimed.
set functional_inputs [get_ports {pix_* smp_* enc_axi_* dec_axi_* apb_*} -filter "direction == input"]
set functional_outputs [get_ports {pix_* smp_* enc_axi_* dec_axi_* apb_*} -filter "direction == output"]
set_input_delay {*}$core 0 $functional_inputs
set_output_delay {*}$core 0 $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# resets
# rst_n and presetn are asynchronous at the pins and clear their reset synchronizers' flops, which stay
# off the chains. Each is bounded by one shift period and has no hold check.
set_input_delay {*}$core 0 [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
