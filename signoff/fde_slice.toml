include = "signoff/fde_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/fde_slice.v"
def = "build/flow/final/fde_slice.def"
gds = "build/flow/final/fde_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's SRAM views carry clock-pin internal power (2.7 mW a clock at 1 GHz) on top of which the power
# check adds the specified 1.5 mW, so sign-off reads copies without internal power (make sram-views).
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = "build/views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
lib = "build/views/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]
lib = "build/views/fakeram7_256x32.lib"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]
lib = "build/views/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]
lib = "build/views/fakeram7_64x28.lib"

# Power on the window in which blocks stream: the workload prints when its first and last blocks leave.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains stitched after global placement and ordered again after the clock tree"

# resets: each pin has its own two-flop synchronizer in every domain that it reaches
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "rxa_rst_n", "rxb_rst_n"]
reason = "asynchronous reset pins; each is synchronized in its own domain, and an rx reset is also brought into core_clk for the FIFO flush and the record error"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_regport.u_request_sync.sync_stage1"]
reason = "four-phase request from the asynchronous register master"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held stable by the master from before reg_req rises until reg_ack rises, and sampled only after the synchronized request has risen"

# receive FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.u_fifo.write_pointer_gray", "u_rx_b.u_fifo.write_pointer_gray", "u_rx_a.u_fifo.read_pointer_gray", "u_rx_b.u_fifo.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.u_fifo.write_flush", "u_rx_b.u_fifo.write_flush", "u_rx_a.u_fifo.read_flush", "u_rx_b.u_fifo.read_flush"]
reason = "flush handshake levels between the write and read sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.u_fifo.overflow_rx", "u_rx_b.u_fifo.overflow_rx"]
reason = "sticky overflow level, read in status"

[[crossing]]
scheme = "qualified"
from = ["u_rx_a.u_fifo.g_entry[*].entry_data", "u_rx_b.u_fifo.g_entry[*].entry_data"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

# design hazards planted in the RTL, each caught by the bench
[[fault]]
name = "estimate_gate_without_reset"
patch = "tests/faults/estimate_gate_without_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "pairing_by_frame_index"
patch = "tests/faults/pairing_by_frame_index.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "write_side_leaves_flush_first"
patch = "tests/faults/write_side_leaves_flush_first.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "estimate_on_own_block"
patch = "tests/faults/estimate_on_own_block.patch"
fails = "bench:run/test=pilot"

# saturation status
[[fault]]
name = "ifft_flag_without_valid"
patch = "tests/faults/ifft_flag_without_valid.patch"
fails = "bench"

[[fault]]
name = "counts_take_flush_blocks"
patch = "tests/faults/counts_take_flush_blocks.patch"
fails = "bench"

[[fault]]
name = "discarded_positions_counted"
patch = "tests/faults/discarded_positions_counted.patch"
fails = "bench"

[[fault]]
name = "weighted_flag_without_valid"
patch = "tests/faults/weighted_flag_without_valid.patch"
fails = "bench:run/test=clip"

[[fault]]
name = "ifft_limit_drops_bit0"
patch = "tests/faults/ifft_limit_drops_bit0.patch"
fails = "bench:run/test=fullscale"

# scan clock inverted at the rxb clock mux, seen only at scan_out of the stitched netlist
[[fault]]
name = "rxb_scan_clock_inverted"
build = "python3 tests/faults/invert_rxb_scan_clock.py --in-place"
command = "make --no-print-directory -f tools/sim.mk scan-shift"
says = "scan shift: FAIL, 1 of 16 chains"
needs = ["build/flow/final/fde_slice.v"]


# own checks of the routed slice and its hand-off views, each failed by one damaged built file
[[fault]]
name = "slow_mem_clk_root"
build = "python3 tests/faults/spef_load.py build/handoff/fde_slice.spef mem_clk 0.2"
command = "make check-clocks CORNER=SS"
says = "clocks SS: FAIL"
needs = ["build/flow/final/fde_slice.def", "build/handoff/fde_slice.spef"]

[[fault]]
name = "late_lane"
build = "python3 tests/faults/spef_load.py build/handoff/fde_slice.spef rxa_data[3] 0.1"
command = "make lane-report"
says = "miss: SS rxa_data[3] rise"
needs = ["build/flow/final/fde_slice.def", "build/handoff/fde_slice.spef"]

[[fault]]
name = "moved_abstract_pin"
build = "python3 tests/faults/move_pin.py build/handoff/fde_slice.lef cap_in_data[0] 0.144"
command = "make check-abstract"
says = "miss: pin cap_in_data[0]: +0.144 um along the west edge from the pin script"
needs = ["build/flow/final/fde_slice.def", "build/handoff/fde_slice.lef"]

[[fault]]
name = "raised_model_setup"
build = "python3 tests/faults/model_arc.py build/handoff/fde_slice_ss.lib rxa_data[0] 100"
command = "make check-model"
says = "miss: rxa_lanes setup func SS"
needs = ["build/flow/final/fde_slice.def", "build/handoff/fde_slice.spef"]

# the chip keeps release 1.0's abstract
[[fault]]
name = "changed_abstract"
build = "python3 tests/faults/move_pin.py build/handoff/fde_slice.lef cap_in_data[0] 0.144"
command = "make check-lef"
says = "lef: FAIL, the abstract differs from release 1.0's"
needs = ["build/release/1.1/build/handoff/1.0/fde_slice.lef", "build/handoff/fde_slice.lef"]

# power recovery: standard cells on the streaming window at least 7% below release 1.2's 25.92 mW, and no more
# cell area than release 1.2's
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 24.10

[[goal]]
figure = "power_mw"
max = 40.46

[[goal]]
figure = "cell_area_um2"
max = 8920.7
