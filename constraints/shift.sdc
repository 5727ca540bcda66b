# fde_slice scan shift mode, in ps and fF

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The root clock muxes pass scan_clk to every flop.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its chain input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The tester parks the functional clock pins while the chains shift.
set_case_analysis 0 [get_ports {core_clk mem_clk rxa_clk rxb_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays get twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# south: scan chains
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# every other port
set held_inputs [get_ports {*_rst_n rxa_data[*] rxa_frame rxb_data[*] rxb_frame cap_in_data[*] cap_in_valid \
  reg_req reg_write reg_addr[*] reg_wdata[*]}]
set ignored_outputs [get_ports {out_sample[*] out_valid out_block_start cap_out_data[*] cap_out_valid reg_ack reg_rdata[*]}]
# While the chains shift the tester holds the functional inputs and ignores the functional outputs,
# so they get no budget, only the scan pins' 2 ns as a bound.
set_max_delay 2000 -ignore_clock_latency -from $held_inputs
# no clock to hold against
set_false_path -hold -from $held_inputs
# the functional outputs, bounded alike
set_max_delay 2000 -ignore_clock_latency -to $ignored_outputs
# no clock to hold against
set_false_path -hold -to $ignored_outputs
