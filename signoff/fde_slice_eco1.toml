include = "signoff/fde_slice.limits.toml"
name = "fde_slice_eco1"
design = "build/eco1/design.json"

# Release 1.1: the saturation status, made as an ECO on the routed database of release 1.0. The design is the
# patched copy of the sources (make eco1-source) and its synthesized netlist; the layout is the ECO's.
[files]
synth = "build/eco1/synth/fde_slice.v"
def = "build/eco1/layout/final/fde_slice.def"
gds = "build/eco1/layout/final/fde_slice.gds"

# The ECO keeps release 1.0's ports, pins, outline, placement and clock tree. Its own cells and nets carry the
# prefix eco_, and the new registers keep their RTL names.
[frozen]
start = "build/flow/final/fde_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_blender.*_clip*", "u_blender.clip_event*", "u_ifft.clip_*", "u_output.block_clipped*", "u_output.clip_*", "u_regport.*_relay*", "u_regport.u_clip_status.*"]
reason = "the new registers of the saturation flags, their relays and the clip status join release 1.0's clock tree on its core_clk leaves; cells that the ECO adds (its eco_ cells and the fill around them) change no released cell, so only these flops are listed"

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
model = ["build/eco1/src/rtl/macros/fakeregfile_128x64.sv"]
lib = "build/views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco1/src/rtl/macros/fakeregfile_64x64.sv"]
lib = "build/views/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/rtl/macros/fakeram7_256x32.sv"]
lib = "build/views/fakeram7_256x32.lib"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/rtl/macros/fakeram_256x64.sv"]
lib = "build/views/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco1/src/rtl/macros/fakeram7_64x28.sv"]
lib = "build/views/fakeram7_64x28.lib"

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

# design hazards of the ECO, planted in the patched copy of the sources, each caught by the bench
[[fault]]
name = "flag_without_valid"
build = "python3 tests/faults/eco1_plant.py build/eco1/src tests/faults/eco1/flag_without_valid.patch"
fails = "bench"

[[fault]]
name = "flush_blocks_counted"
build = "python3 tests/faults/eco1_plant.py build/eco1/src tests/faults/eco1/flush_blocks_counted.patch"
fails = "bench"

[[fault]]
name = "discarded_positions_counted"
build = "python3 tests/faults/eco1_plant.py build/eco1/src tests/faults/eco1/discarded_positions_counted.patch"
fails = "bench"

# release 1.1 keeps release 1.0's abstract
[[fault]]
name = "changed_abstract"
build = "python3 tests/faults/move_pin.py build/handoff/1.1/fde_slice.lef cap_in_data[0] 0.144"
command = "make check-lef"
says = "lef: FAIL, release 1.1's abstract differs from release 1.0's"
needs = ["build/handoff/1.0/fde_slice.lef", "build/handoff/1.1/fde_slice.lef"]
