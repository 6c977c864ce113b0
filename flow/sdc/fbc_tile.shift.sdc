# fbc_tile, scan shift mode (ps, fF)
# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Shift holds scan_en and test_mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast
# The row and tag leave a launch register at the top and cross up to 300 um of repeated M6 wire
# to the farthest tile: about 60 ps of clock-to-output and 480 ps of wire at SS. We budget 560 ps
# outside, so the pin must go almost straight into the input register.
set_input_delay {*}$outside -max 560 [get_ports {bcast_row[*] bcast_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bcast_row[*] bcast_tag[*]}]

# stall, reset and strap
# stall and rst come from register copies placed next to the tile, so most of the cycle is
# left for their fan-out to the clock gate enables and the control flops.
set_input_delay {*}$outside -max 150 [get_ports {stall rst cand_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {stall rst cand_id[*]}]

# results
# res_* are captured by a compare node in the next channel, after a 24-bit compare and a 128-bit
# select.
set_output_delay {*}$outside -max 600 [get_ports {res_valid res_error[*] res_code[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_error[*] res_code[*]}]

# scan
set_input_delay {*}$outside -max 5000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
