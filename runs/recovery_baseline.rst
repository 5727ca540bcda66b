Power and area baseline of release 1.2
======================================

The layout of release 1.2 was built by ``make final`` at commit 2aa8618, whose sources carry release 1.1's function,
with release 1.0's flow. Its final DEF (sha256 50e81e0b3a92...) is the release's, and the sign-off command ran its
power group on it alone::

  signoff run signoff/fde_slice.toml --only power --out build/signoff/power12 -j 4
  PASS  power        6 of 6 items passed, 2654 s
  figures: power_mw=30.987

The workload (``test=workload``) annotated 100% of the 218,687 pins, and the power is that of mode func at SS.
``make recovery-baseline`` at commit 730bae6 then read that folder and the DEF and wrote
``build/checks/1.2/baseline.txt``, from which every figure below is taken. Nothing in the design or its flow was
changed for this record. It is the baseline of the power and area recovery that follows.

How the figures are made
------------------------

Each cell's power is the power check's own (``power/instances.tsv``). The script sorts the cells into groups:

===============================  =============================================================================
Group                            Cells
===============================  =============================================================================
SRAMs                            the ten macros, with the specified 1.5 mW each counted as internal power
Clock network                    every cell from a clock port through the tree and the clock gates to the
                                 registers and SRAMs (937 cells), and the internal power of the flops' CLK pins
Registers                        the flops, less the internal power of their CLK pins
Combinational logic              all other cells with a function, port buffers and repair buffers included
Hold buffers                     ``hold*``, from the repair at the tree step and at global routing (the
                                 layout holds no buffer of the hold ECO)
Lane delay and branch cells      ``rxa_lane_delay*`` and ``rxb_lane_delay*`` (117) and the two capture-branch
                                 buffers ``rx?_capture_clock*``
Taps, fill, decap, ties          the rest, whose Liberty gives them no power at all
===============================  =============================================================================

The clock trace finds the same 939 cells as the power check's clock group, less the two branch buffers. The share of
the flops' CLK pins comes from a session of the script's own that reads the power check's Liberty, the layout, the
functional constraints, the SS parasitics and the annotated activity. It computes each flop's power, sets the toggle
rate of every CLK pin to zero with its duty kept, and computes again. Its flop figures must equal the power check's
within 0.1%, and the groups must add up to the reported total, or the script fails.

Each hold buffer is traced forward through further hold buffers to the pin that it delays, and through a plain cell
(mostly the inverter ahead of an SRAM data pin) to the endpoints behind it. A buffer that delays several pins counts
with the one of least slack. Every such pin was timed for hold at FF and at SS in both modes on the sign-off's SS
extraction, which serves both corners since ASAP7 has one set of RC rules. In shift mode ``scan_en`` is left free,
as in the clock report, so that the gated flops are clocked. At all 1,666 pins FF gives less slack than SS, so the
repair binds at FF, and the hold figures below are FF's. "Without the buffers" subtracts the buffers' delay on the
path from its slack. It is an estimate, since a driver without its buffer also sees another load.

A clock gate's enabled share is the ratio of the edges of its gated clock to those of its clock, both from the
annotated activity.

Power
-----

==============================  =========  ========  =======  ======  =====
mW                              Switching  Internal  Leakage  Total   Share
==============================  =========  ========  =======  ======  =====
SRAMs                           0.027      15.000    1.289    16.316  52.7%
Clock network                   1.684      7.147     0.236    9.067   29.3%
  tree buffers, inverters, mux  1.640      1.570     0.202    3.411
  clock gates                   0.044      0.180     0.034    0.258
  flop clock pins               0          5.397     0        5.397
Registers                       0.723      0.528     0.192    1.444   4.7%
Combinational logic             1.841      1.294     0.437    3.572   11.5%
Hold buffers                    0.135      0.421     0.005    0.562   1.8%
Lane delay and branch cells     0.005      0.015     0.006    0.027   0.1%
Taps, fill, decap, ties         0          0         0        0       0
Total                           4.416      24.406    2.166    30.987
==============================  =========  ========  =======  ======  =====

The switching power of a net is the power of the cell that drives it, so the load of the flops' clock pins sits in
the tree's switching figure.

====================================  =======  =======  =======
Leakage, mW                           RVT      LVT      SLVT
====================================  =======  =======  =======
Clock network                         0        0        0.236
Registers                             0.036    0.015    0.141
Combinational logic                   0.032    0.099    0.306
Hold buffers                          0.005    0        0
Lane delay and branch cells           0        0        0.006
Standard cells                        0.073    0.114    0.690
Cells (no taps, fill, decap, ties)    39,293   10,141   6,963
Share of the cells                    69.7%    18.0%    12.3%
====================================  =======  =======  =======

The SRAMs leak 1.289 mW on top of this, as their views state.

Area
----

==============================  ========  =========  =================
Group                           Cells     um2        Of standard cells
==============================  ========  =========  =================
SRAMs                           10        2,797.3
Clock network (tree and gates)  937       190.7      2.1%
  of it clock gates             168       46.5
Registers                       11,471    4,200.8    47.1%
Combinational logic             39,984    4,183.4    46.9%
Hold buffers                    3,886     315.0      3.5%
Lane delay and branch cells     119       8.8        0.1%
Ties                            503       22.0       0.2%
Standard cells                  56,900    8,920.7
Taps                            4,054     118.2
Fill                            27,929    577.5
Decap                           37,324    7,375.4
==============================  ========  =========  =================

The hold buffers are 2,797 BUFx2 and 1,089 BUFx4, all RVT. Fill and decap take up what the cells leave of the core,
so area taken out of the cells turns into decap unless the outline shrinks.

Hold buffers
------------

=====================================  =======  =====  ==========  ===========  ===========  =============
Pin that the buffer delays             Buffers  Pins   Via a cell  From a port  Met without  10 ps without
=====================================  =======  =====  ==========  ===========  ===========  =============
Scan input (SI)                        648      605    0           43           596          405
Functional D                           1,732    664    65          1,066        359          322
SRAM address                           380      98     370         0            15           2
SRAM write data                        1,059    278    982         0            16           2
SRAM write enable, chip select         60       19     47          0            2            2
Other (``scan_out[12]`` and ``[13]``)  7        2      7           0            7            7
Total                                  3,886    1,666  1,471       1,109        995          740
=====================================  =======  =====  ==========  ===========  ===========  =============

"Via a cell" counts buffers that reach their pin through a plain cell, and "from a port" those whose worst path
starts at an input port. The last two columns count the buffers of pins whose FF slack without the buffers stays
at 0 ps or more, and at 10 ps or more. No buffer sits on an SRAM write mask.

The paths below are each class's median and worst, ranked by the slack without the buffers, at FF. The effective
skew is the capture clock's late arrival less the launch clock's early arrival, less the pessimism taken back. For a
path from a port the launch is the reference register's arrival, and the input delay stands in for clock to output.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
ps                             SI          SI          SI from     D           D           D from a
                               median      worst       a port      median      worst       port
=============================  ==========  ==========  ==========  ==========  ==========  ==========
Launch clock (early)           134.4       142.5       142.5       135.1       106.2       164.9
Capture clock (late)           159.1       193.6       179.8       165.4       187.4       193.2
Pessimism taken back           24.2        0           0           9.3         2.0         0
Effective skew                 0.5         51.1        37.3        21.0        79.2        28.3
Uncertainty                    8.0         8.0         8.0         8.0         8.0         8.0
Hold time                      4.3         8.4         8.0         6.8         2.0         7.5
Clock to output, input delay   24.4        0           0           38.5        38.3        0
Hold buffers                   13.9        71.0        73.1        16.9        89.3        59.2
Rest of the data path          0.1         21.1        12.7        6.7         6.8         13.6
Slack                          25.6        24.6        32.5        26.3        45.3        28.9
Slack without the buffers      11.7        -46.4       -40.6       9.4         -44.0       -30.3
Buffers on the pin             1           3           6           1           6           4
Mode                           func        shift       shift       func        shift       func
=============================  ==========  ==========  ==========  ==========  ==========  ==========

The paths are, in order: ``u_pilot_tracker.u_angle.stage[1].held[20]`` to ``held[19]`` (launched by an SLVT
SDFHx4), ``scan_in[7]`` to ``u_ifft.group[1].twiddle.u_twiddle.product_us[11]``, ``scan_in[2]`` to
``u_fft.group[1].twiddle.u_twiddle.position_ahead[4]``, ``u_blender.u_weighted_delay.stage[5].held[19]`` to
``stage[6].held[19]``, ``u_rx_b.u_fifo.g_entry[2].entry_data[1]`` to ``u_rx_b.u_fifo.read_data[1]``, and
``cap_in_data[148]`` to ``u_capture_bus.stage1_data[148]``.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
ps                             Address     Address     Write data  Write data  Enable      Enable
                               median      worst       median      worst       median      worst
=============================  ==========  ==========  ==========  ==========  ==========  ==========
Launch clock (early)           131.2       133.1       137.3       132.2       132.6       132.2
Capture clock (late)           172.0       170.8       172.0       173.3       166.5       171.8
Pessimism taken back           20.3        13.3        13.3        16.1        20.1        13.2
Effective skew                 20.5        24.5        21.4        25.0        13.8        26.4
Uncertainty                    8.0         8.0         8.0         8.0         8.0         8.0
Hold time                      50.0        50.0        50.0        50.0        50.0        50.0
Clock to output                38.8        37.5        42.0        37.6        39.7        37.7
Hold buffers                   52.1        60.4        53.4        65.0        41.7        64.9
Rest of the data path          16.9        14.6        18.7        15.2        15.4        15.7
Slack                          29.3        30.0        34.8        34.8        25.0        33.9
Slack without the buffers      -22.8       -30.4       -18.6       -30.2       -16.7       -31.0
Buffers on the pin             4           4           4           4           3           4
=============================  ==========  ==========  ==========  ==========  ==========  ==========

All six SRAM paths are in mode func on core_clk, into the FFT's and IFFT's delay-line RAMs, the separator's bank 1
and the overlap RAM (``raddr_in[2]`` and ``waddr_in[1]`` in IFFT group 3, ``wdata_in[38]`` in IFFT group 3,
``wdata_in[18]`` in FFT group 0, ``we_in`` of separator bank 1 and ``wen_in`` of the overlap RAM).

The causes differ by class. Every SRAM pin carries the views' flat 50 ps hold time, and the SRAM clock pins arrive 14
to 25 ps after those of the registers that drive them, so each pin needs 72 to 83 ps of data path. The path from
register to pin gives 52 to 61 ps, and three or four buffers of 13 to 16 ps each make up the rest. These 1,499 buffers
(39%) stand as long as the 50 ps does, and only 33 of them are on pins that would meet hold without them. The
capture-bus inputs take 1,066 buffers, four or five on each of the 257 inputs, because the input delay of 0 ps counts
from the reference register's early arrival while the stage-1 flops' late arrival lies 28 ps behind it with no common
path to take back. The scan inputs and the internal D pins mostly hold one buffer each, and their median path meets
hold without it (+11.7 and +9.4 ps). Those buffers keep the repair's 15 ps margin rather than mend a violation. The
chain heads after ``scan_in`` take three to six, for the reason that the record "Scan-link hold" gives. The worst D
path runs in shift mode from a receive FIFO entry, under the short forwarded clock's tree, to a register on the core
tree, 79 ps later.

Clock gating
------------

Of the 11,471 flops, 10,266 (89.5%) sit behind one of the 168 clock gates, and no SRAM clock does.

========  ======  =====  ===================  ============
Clock     Flops   Gated  Clock-pin power, mW  Of it, gated
========  ======  =====  ===================  ============
core_clk  10,549  9,466  5.034                3.965
mem_clk   516     512    0.286                0.281
rxa_clk   203     144    0.039                0.009
rxb_clk   203     144    0.039                0.009
========  ======  =====  ===================  ============

The gates with 100 flops or more, and their enabled share over the workload's 10,127 ns:

=============================================  ========  =====  =======
Gate (``.u_icg``)                              Clock     Flops  Enabled
=============================================  ========  =====  =======
``u_ifft.group[2].u_bf2i.u_element_gate``      core_clk  793    43.1%
``u_fft.group[1].u_bf2i.u_element_gate``       core_clk  792    44.0%
``u_ifft.group[2].u_bf2ii.u_element_gate``     core_clk  409    43.2%
``u_fft.group[1].u_bf2ii.u_element_gate``      core_clk  408    43.7%
``u_capture_bus.u_stage1_gate``                mem_clk   256    41.6%
``u_capture_bus.u_stage2_gate``                mem_clk   256    41.6%
``u_ifft.group[1].u_bf2i.u_element_gate``      core_clk  217    43.3%
``u_fft.group[2].u_bf2i.u_element_gate``       core_clk  216    43.5%
``u_ifft.group[1].u_bf2ii.u_element_gate``     core_clk  121    43.3%
``u_blender.u_tag_gate``                       core_clk  120    45.2%
``u_fft.group[2].u_bf2ii.u_element_gate``      core_clk  120    43.5%
``u_blender.u_rotation.u_product_gate``        core_clk  104    22.1%
``u_ifft.group[3].u_bf2i.u_element_gate``      core_clk  103    42.1%
``u_fft.group[0].u_bf2i.u_element_gate``       core_clk  102    45.9%
154 smaller gates                                        6,249  24.4%
=============================================  ========  =====  =======

Weighted by flops, the gated flops see 31.6% of the clock edges. The time for which each gate's ENA is high agrees
with its enabled share to 0.1%.

What the figures mean for the recovery
--------------------------------------

Of the 30.99 mW, 15.0 mW is the specified SRAM power, which no change to the layout moves, and the SRAMs' views add
1.32 mW. The standard cells take the other 14.67 mW, and the clock network 9.07 mW (62%) of it. The largest single
item is the internal power of the flops' clock pins, 5.40 mW, more than the registers' data power and the logic
together (5.02 mW). A gated flop costs 0.42 uW there on average and an ungated one 0.94 uW, and the 1,205 ungated
flops take 1.13 mW. The tree itself takes 3.41 mW.

The enabled shares are averages over this workload. The first frames reach the pins at 4,078 ns and the last block
leaves at 8,908 ns, so samples flow in about half of the run, and the capture bus carries 4,174 transfers in some
10,100 cycles of mem_clk. The FFT and IFFT gates are open in 42 to 46% of all cycles, which is about that share. A
recovery that judges clock power should therefore also look at the power while blocks stream, which this workload does
not give on its own.

Leakage is 2.17 mW, of which 1.29 mW is the SRAMs'. Of the 0.88 mW in standard cells, SLVT gives 0.69 mW from
12.3% of the cells, some 99 nW a cell against 11 nW for LVT and 1.9 nW for RVT. The clock network's 0.24 mW is all
SLVT, chosen to keep the forwarded clocks' insertion short, and the logic's SLVT cells give 0.31 mW.

The hold buffers are 3.5% of the standard-cell area and 0.56 mW. The 1,499 on SRAM inputs follow from the views'
50 ps hold time, and the 1,066 on the capture-bus inputs from the port budget. Of the rest, 995 buffers sit on pins
that meet hold at FF without them by this estimate, and 740 on pins that would keep 10 ps, most of them on scan
inputs and internal D pins. Registers and logic make up 94% of the standard-cell area, so area comes mainly from
those two.

Checks and what went unchecked
------------------------------

The script fails on a missing input, on a line that it cannot read, on a sign-off folder that read another layout,
on a power check that did not pass, and when its own flop power or the group total departs from the power check's.
It was seen to fail on a copy of release 1.1's sign-off folder in which one figure of ``power/instances.tsv`` was
damaged (``0.0.1`` on line 5,000)::

  make recovery-baseline BASELINE_RELEASE=1.1-bad BASELINE_SIGNOFF=build/bad11 CHECK_DEF=build/base11/fde_slice.def
  baseline: FAIL, build/bad11/power/instances.tsv:5000: '0.0.1' is no number
  make: *** [mk/recovery.mk:21: recovery-baseline] Error 1

It failed as well with release 1.2's DEF against that folder ("the sign-off read no layout with the sha256 of
build/flow/final/fde_slice.def") and with the folder's ``activity/activity.tcl`` taken away ("missing input").
The same target was run in full on release 1.1's own sign-off folder and DEF. Its flop power matched the power
check's for all 11,471 flops, the groups added up to the reported 31.203 mW, and it found 3,935 hold buffers, 641 of
them on scan inputs, where the record "Scan-link hold" counts 3,935 and 640 on release 1.0, which the ECO kept.

Only the power group of the sign-off ran on this layout, so its timing, DRC, LVS and IR drop were not judged here.
The activity comes from a run without cell delays, so glitch power is left out, and the SRAM power is the specified
figure, so both the total and the SRAM share are estimates. The hold sessions read the kit's Liberty, whereas the
sign-off's timing reads its own copies of the sequential libraries, which drop the clock gates' condition on their
clock arc. The figures without the buffers were not confirmed by removing any buffer. Power while blocks stream
without pause was not measured.
