# Mustardseed-FDE slice: the specification's limits, flat, ASAP7
kind = "block"
kit = "asap7"
cells = 100000                    # twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3.0                 # static drop on each rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[power]
corner = "SS"                     # every target holds at SS, 0.63 V, 100 C
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.5, fakeram7_256x32 = 1.5, fakeram_256x64 = 1.5, fakeram7_64x28 = 1.5 }

# clocks, functional mode
[[timing.clock]]
name = ["core_clk", "mem_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rxa_clk*", "rxb_clk*"]
modes = ["func"]
period_ns = 2.222                 # 450 MHz forwarded, both edges used
uncertainty_ns = [0.008, 0.045]

# clock, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# north: source-synchronous DDR lanes, valid 300 ps either side of each edge at the pins (1,111 ps UI)
[[timing.port]]
name = ["rxa_data*", "rxa_frame", "rxb_data*", "rxb_frame"]
modes = ["func"]
input_ns = [0.300, 0.811]
against = "pin"
both_edges = true

# east: equalized output on core_clk
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# west in, east out: capture bus on mem_clk
[[timing.port]]
name = ["cap_in_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["cap_out_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# scan shift
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: both bands sustained at 720 MS/s, over at least 12 whole blocks
[[goal]]
figure = "bench_output_msps"
min = 719.5

# throughput: 192 output samples per 256 core cycles, shown with both bands at 748.8 MS/s
[[goal]]
figure = "bench_capacity_msps"
min = 748.0

# outline: 2:1 at 52% utilization of the netlist frozen at RTL freeze (212.76 x 106.38 um)
[[goal]]
figure = "die_area_um2"
max = 22640
