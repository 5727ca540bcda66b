name,figure,value
fde_slice,bench_capacity_msps,748.875
fde_slice,bench_output_msps,719.931
fde_slice,bench_stream_end_ns,8897.01
fde_slice,bench_stream_start_ns,5430.01
fde_slice,cell_area_um2,8939.74
fde_slice,core_area_um2,21051.2
fde_slice,die_area_um2,22404.2
fde_slice,excepted_endpoints,1642
fde_slice,exceptions,26
fde_slice,hold_slack_ns,0.013467
fde_slice,max_delays_ns,5.222
fde_slice,period_ns,1
fde_slice,power_mw,30.8843
fde_slice,setup_slack_ns,0.041168
fde_slice,synth_cells,48361
fde_slice,timed_endpoints,47240
fde_slice,wire_length_um,267272
