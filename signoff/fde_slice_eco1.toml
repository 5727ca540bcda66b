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
except = [
  "u_blender.*_clip*", "u_blender.clip_event*", "u_ifft.clip_*", "u_output.block_clipped*", "u_output.clip_*",
  "u_regport.*_relay*", "u_regport.u_clip_status.*",
  # released cells the ECO removed, written by scripts/eco_except.py
  "_087462_", "_087464_", "_087465_", "_087466_", "_087467_", "_087468_", "_087469_", "_087470_",
  "_087472_", "_087473_", "_087474_", "_087475_", "_087476_", "_087477_", "_087479_", "_087480_",
  "_087481_", "_087482_", "_087483_", "_087484_", "_087485_", "_087486_", "_087487_", "_087488_",
  "_087489_", "_087490_", "_087491_", "_087492_", "_087493_", "_087494_", "_087496_", "_087497_",
  "_087498_", "_087499_", "_087500_", "_087501_", "_087502_", "_087503_", "_087504_", "_087506_",
  "_087507_", "_087508_", "_087509_", "_087510_", "_087511_", "_087512_", "_087513_", "_087514_",
  "_087515_", "_087516_", "_087517_", "_087518_", "_087519_", "_087520_", "_087521_", "_087522_",
  "_087523_", "_087524_", "_087525_", "_087527_", "_087528_", "_087529_", "_087530_", "_087531_",
  "_087532_", "_087533_", "_087534_", "_087536_", "_087537_", "_087538_", "_087539_", "_087540_",
  "_087541_", "_087542_", "_087543_", "_087544_", "_087545_", "_087546_", "_087547_", "_087548_",
  "_087549_", "_087550_", "_087551_", "_087552_", "_087553_", "_087554_", "_087555_", "_087556_",
  "_087557_", "_087558_", "_087560_", "_087561_", "_087562_", "_087563_", "_087564_", "_087565_",
  "_087566_", "_087567_", "_087568_", "_087569_", "_087570_", "_087571_", "_087573_", "_087574_",
  "_087575_", "_087576_", "_087577_", "_087578_", "_087579_", "_087580_", "_087581_", "_087582_",
  "_087583_", "_087584_", "_087585_", "_087586_", "_087587_", "_087588_", "_087589_", "_087590_",
  "_087591_", "_087592_", "_087593_", "_087594_", "_087595_", "_087596_", "_087597_", "_087598_",
  "_087599_", "_087600_", "_087601_", "_087602_", "_087603_", "_087604_", "_087606_", "_087607_",
  "_087608_", "_087609_", "_087610_", "_087611_", "_087612_", "_087613_", "_087615_", "_087616_",
  "_087617_", "_087618_", "_087619_", "_087620_", "_087621_", "_087622_", "_087623_", "_087624_",
  "_087625_", "_087626_", "_087627_", "_087628_", "_087629_", "_087630_", "_087631_", "_087632_",
  "_087633_", "_087634_", "_087635_", "_087636_", "_087637_", "_087638_", "_087639_", "_087640_",
  "_087641_", "_087642_", "_087643_", "_087644_", "_087645_", "_087646_", "_087647_", "_087649_",
  "_087650_", "_087651_", "_087652_", "_087653_", "_087654_", "_087655_", "_087656_", "_087657_",
  "_087658_", "_087660_", "_087661_", "_087662_", "_087663_", "_087664_", "_087665_", "_087666_",
  "_087667_", "_087668_", "_087669_", "_087670_", "_087671_", "_087672_", "_087673_", "_087674_",
  "_087675_", "_087676_", "_087677_", "_087678_", "_087679_", "_087680_", "_087681_", "_087682_",
  "_087683_", "_087684_", "_087685_", "_087686_", "_087687_", "_087688_", "_087689_", "_087690_",
  "_087691_", "_087692_", "_087693_", "_087694_", "_087695_", "_087696_", "_087697_", "_087698_",
  "_087699_", "_087700_", "_087701_", "_087702_", "_087703_", "_087705_", "_087706_", "_087707_",
  "_087708_", "_087709_", "_087710_", "_087711_", "_087712_", "_087713_", "_087714_", "_087715_",
  "_087716_", "_087717_", "_087718_", "_087719_", "_087720_", "_087721_", "_087722_", "_087723_",
  "_087724_", "_087725_", "_087726_", "_087727_", "_087728_", "_087729_", "_087730_", "_087731_",
  "_087732_", "_087733_", "_087734_", "_087735_", "_087736_", "_087737_",
]
reason = "the new registers of the saturation flags, their relays and the clip status join release 1.0's clock tree on its core_clk leaves; cells that the ECO adds (its eco_ cells and the fill around them) change no released cell, so only these flops are listed. The ECO takes the angle stage's product register from the new netlist with its whole multiplier, because the equivalence check cannot pair the two multiplier structures, and the released gates of the old multiplier, left without a load, are removed: they are listed by name after the flops"

# ECO size: the largest [frozen] figure of the recorded runs plus 10%. This stage, with the angle
# multiplier taken from the new netlist, added 1,029 cells, removed 262 and rerouted 2,090 nets.
[[goal]]
figure = "cells_added"
max = 1132

[[goal]]
figure = "cells_removed"
max = 289

[[goal]]
figure = "nets_rerouted"
max = 2299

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
name = "ifft_flag_without_valid"
build = "python3 tests/faults/eco1_plant.py build/eco1/src tests/faults/eco1/ifft_flag_without_valid.patch"
fails = "bench"

[[fault]]
name = "counts_take_flush_blocks"
build = "python3 tests/faults/eco1_plant.py build/eco1/src tests/faults/eco1/counts_take_flush_blocks.patch"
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
