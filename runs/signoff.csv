name,figure,value
fbc_tile,bench_ready_cycles_per_block,5.39
fbc_tile,cell_area_um2,3988.91
fbc_tile,core_area_um2,6456.26
fbc_tile,die_area_um2,6473.52
fbc_tile,excepted_endpoints,0
fbc_tile,exceptions,4
fbc_tile,hold_slack_ns,0.010418
fbc_tile,period_ns,0.943
fbc_tile,power_mw,11.2637
fbc_tile,setup_slack_ns,0.026246
fbc_tile,synth_cells,26473
fbc_tile,timed_endpoints,13756
fbc_tile,wire_length_um,103882
fbc_top,bench_ready_cycles_per_block,5.4
fbc_top,cell_area_um2,6590.66
fbc_top,core_area_um2,83985.5
fbc_top,die_area_um2,85996.3
fbc_top,excepted_endpoints,1982
fbc_top,exceptions,17
fbc_top,hold_slack_ns,0.013241
fbc_top,max_delays_ns,15.943
fbc_top,period_ns,0.943
fbc_top,power_mw,158.923
fbc_top,setup_slack_ns,0.007376
fbc_top,synth_cells,34645
fbc_top,timed_endpoints,33516
fbc_top,wire_length_um,532715
