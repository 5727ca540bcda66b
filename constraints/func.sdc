# fde_slice functional mode, in ps and fF

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mem_clk
create_clock -name mem_clk -period 1000 [get_ports mem_clk]
set_clock_uncertainty -setup 30 [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [get_clocks mem_clk]

# forwarded receive clocks, both edges used
create_clock -name rxa_clk -period 2222 [get_ports rxa_clk]
create_clock -name rxb_clk -period 2222 [get_ports rxb_clk]
set_clock_uncertainty -setup 45 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {rxa_clk rxb_clk}]

# The root clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Every scan flop takes its functional data and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The tester parks scan_clk low outside scan.
set_case_analysis 0 [get_ports scan_clk]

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

# north: receive lanes, centre-aligned DDR against the forwarded clock at the pins
# Each bit is valid 300 ps either side of its own edge, so it arrives 811 ps after the edge before
# (1,111 ps less 300) and holds until 300 ps after its edge.
set lanes_a [get_ports {rxa_data[*] rxa_frame}]
set_input_delay -clock rxa_clk -max 811 $lanes_a
set_input_delay -clock rxa_clk -min 300 $lanes_a
set_input_delay -clock rxa_clk -clock_fall -max 811 -add_delay $lanes_a
set_input_delay -clock rxa_clk -clock_fall -min 300 -add_delay $lanes_a

set lanes_b [get_ports {rxb_data[*] rxb_frame}]
set_input_delay -clock rxb_clk -max 811 $lanes_b
set_input_delay -clock rxb_clk -min 300 $lanes_b
set_input_delay -clock rxb_clk -clock_fall -max 811 -add_delay $lanes_b
set_input_delay -clock rxb_clk -clock_fall -min 300 -add_delay $lanes_b

# east: equalized output
set core_outside [at_mean_arrival core_clk]
set output_ports [get_ports {out_sample[*] out_valid out_block_start}]
set_output_delay {*}$core_outside -max 450 $output_ports
set_output_delay {*}$core_outside -min 0 $output_ports

# west in, east out: capture bus
set mem_outside [at_mean_arrival mem_clk]
set capture_inputs [get_ports {cap_in_data[*] cap_in_valid}]
set_input_delay {*}$mem_outside -max 500 $capture_inputs
set_input_delay {*}$mem_outside -min 0 $capture_inputs
set capture_outputs [get_ports {cap_out_data[*] cap_out_valid}]
set_output_delay {*}$mem_outside -max 500 $capture_outputs
set_output_delay {*}$mem_outside -min 0 $capture_outputs

# south: register port, four-phase and asynchronous
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
# The request is synchronized in the core, and address, data and write are held from before the
# request until the acknowledge. Bounding every input to one core period lets each bit settle before
# the synchronized request samples it.
set_max_delay 1000 -ignore_clock_latency -from $register_inputs
# no clock to hold against
set_false_path -hold -from $register_inputs

# The master synchronizes the acknowledge, so read data must settle within one core period of it.
set_max_delay 1000 -ignore_clock_latency -to $register_outputs
# no clock to hold against
set_false_path -hold -to $register_outputs

# resets
# Each reset pin is synchronized in its own domain. One period of that clock bounds its arrival at
# the first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n}]
# no clock to hold against
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n}]
# as above, for the forwarded-clock domains
set_max_delay 2222 -ignore_clock_latency -from [get_ports {rxa_rst_n rxb_rst_n}]
# no clock to hold against
set_false_path -hold -from [get_ports {rxa_rst_n rxb_rst_n}]

# receive FIFOs between the forwarded clocks and core_clk
# Gray pointers, flush handshakes and FIFO words cross through synchronizers. One core period bounds
# the skew between the bits of a pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {rxa_clk rxb_clk}] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks {rxa_clk rxb_clk}] -to [get_clocks core_clk]
# the read pointer and flush handshake going back, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rxa_clk rxb_clk}]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rxa_clk rxb_clk}]

# scan ports
# In functional mode the chains hold still and nothing samples scan_out, so the scan pins are bounded
# by their shift budget alone.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# no clock to hold against
set_false_path -hold -from [get_ports {scan_in[*]}]
# the chains' tails, bounded alike
set_max_delay 2000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# no clock to hold against
set_false_path -hold -to [get_ports {scan_out[*]}]
