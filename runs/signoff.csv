name,figure,value
fde_slice,bench_capacity_msps,748.65
fde_slice,bench_output_msps,719.931
fde_slice,bench_stream_end_ns,8908.01
fde_slice,bench_stream_start_ns,5441.01
fde_slice,cell_area_um2,8683.76
fde_slice,core_area_um2,21273.4
fde_slice,die_area_um2,22633.4
fde_slice,excepted_endpoints,1642
fde_slice,exceptions,26
fde_slice,hold_slack_ns,0.002922
fde_slice,max_delays_ns,5.222
fde_slice,period_ns,1
fde_slice,power_mw,40.1464
fde_slice,setup_slack_ns,0.028017
fde_slice,standard_cell_power_mw,23.7981
fde_slice,synth_cells,49522
fde_slice,timed_endpoints,47738
fde_slice,wire_length_um,276190
