Vt recovery on the routed layout of release 1.2
===============================================

Release 1.2 leaves 6,963 cells (12.3%) at SLVT, and they carry most of the standard-cell leakage. The ECO step now
raises SLVT cells of the routed design to RVT, or else LVT, wherever setup at SS keeps its margin. In ASAP7 the
three flavours of a cell have the same size, pins and pin shapes (checked on the kit's three LEFs for all 212 SLVT
masters against their RVT and LVT twins), so a swap needs no placement or routing, and the routed parasitics stay
valid while the swaps are chosen.

The figures below come from ``make final FLOW_CPUS=6-7 FLOW_THREADS=2`` at commit 4e5aa27, on the routed database of
release 1.2 (final DEF before the change sha256 ``50e81e0b3a92``, after it ``7008efe9948d``), followed by ``make
timing-final`` and three sign-off groups run alone on the result::

  signoff run signoff/fde_slice.toml --only power -j 2 --out build/signoff/power13vt
  signoff run signoff/fde_slice.toml --only slack -j 2 --out build/signoff/slack13vt
  signoff run signoff/fde_slice.toml --only electrical -j 2 --out build/signoff/electrical13vt

Because the checkout's floorplan settings have changed since release 1.2 was built, make was given ``-o`` with the
path of ``5_2_route.odb`` so that only the ECO and final steps ran. The power before the change is the sign-off
power group of release 1.2 on the same streaming window, and its slack comes from the release 1.2 record.

How the swaps are chosen
------------------------

``flow/vt_recover.tcl`` reads the lane-swapped design with the routed extraction, mode func, at SS with propagated
clocks. These SLVT cells are left alone:

===========================  =====  ============================================================================
Reason                       Cells  Cells
===========================  =====  ============================================================================
By name                      101    ``rx?_lane_delay*``, ``rx?_capture_clock*``, ``*_port``, ``port_buffer*``
dont_touch                   632    mostly the port buffers (``input*``, ``output*``)
Clock network, by trace      928    every cell traced back from a register, clock gate or SRAM clock pin to the
                                    clock ports, clock gates included
Lane paths, by trace         0      every cell from a lane pin to its capture flops; all of them were already
                                    out by name or dont_touch
===========================  =====  ============================================================================

The other 5,302 cells are tried in order of their setup slack, largest first. Each goes to RVT, or to LVT if RVT
fails, and is put back if the slack through it falls under ``VT_SETUP_MARGIN``, the design's worst setup slack falls
under the margin, or a slew or capacitance limit is broken. The timer updates incrementally after each swap, and
the whole choice takes under a minute on two cores. The margin is 25 ps, the flow's 20 ps setup margin plus 5 ps
for the difference between the flow's routed timing and sign-off's. On this layout the flow read 24.7 ps and
sign-off +28.2 ps, so the flow was 3.5 ps on the safe side.

The swaps go to ``build/flow/eco/vt_swaps.txt`` and into a copy of the design, on which the routed timing of both
modes is taken. The fill step's hook applies the lane swaps, then the Vt swaps, then the hold buffers.

Swaps
-----

The log of the choice::

  vt_recover: 6963 SLVT cells of 56397 (12.3%), 5302 candidates, left out: name 101 dont_touch 632 clock 928 lane 0
  vt_recover: before, worst setup 34.0 ps, 0 slew and 0 capacitance violations, cell leakage 0.7300 mW
  vt_recover: 2969 cells swapped, 2333 kept at SLVT for timing, 3994 SLVT cells of 56397 (7.1%)
  vt_recover: leakage of the cells left at SLVT in mW, name 0.0043, dont_touch 0.0402, clock 0.1934, lane 0.0000, timing 0.1621
  vt_recover: after, worst setup 25.0 ps, 0 slew and 0 capacitance violations, cell leakage 0.5640 mW

=============================  ======  ======  ======
Class                          To RVT  To LVT  Total
=============================  ======  ======  ======
Flops (``SDFH``)               182     233     415
Buffers and inverters          1,145   303     1,448
Other logic                    675     431     1,106
Total                          2,002   967     2,969
=============================  ======  ======  ======

The SLVT share of the 56,397 cells (without taps, fill, decap and ties) falls from 12.3% to 7.1%.

Leakage
-------

The sign-off power group's cells on the streaming window, in mW (SRAMs left out, 1.289 mW in both):

=====================  ==========  ==========
Leakage                1.2         After
=====================  ==========  ==========
SLVT cells             0.632       0.435
LVT cells              0.101       0.114
RVT cells              0.070       0.073
Standard cells         0.803       0.621
=====================  ==========  ==========

The workload power on the window fell from 42.27 to 41.86 mW, and internal power fell by 0.22 mW along with the
leakage. The plan's 0.88 mW is the
whole-run figure of release 1.2. The goal of at most 0.60 mW is missed by 0.021 mW on the window. In the flow's own
session, without activity, the clock cells keep 0.193 mW at SLVT and the cells held back by timing 0.162 mW. We
also tried a margin of 20 ps, which swapped 91 more cells and saved only 0.006 mW more, so the margin is not what
holds back the rest. What is left lies in the clock trees, which must be changed only with insertion and the lanes
measured, and in the sizing class.

Timing
------

Worst slack in ps from ``make timing-final`` (the flow's own sessions on the final extraction), before and after:

==================  ================  ================  ================  ================
Check               func SS           func FF           shift SS          shift FF
==================  ================  ================  ================  ================
setup, core_clk     +33.6 / +24.7     +430.2 / +427.4
setup, mem_clk      +216.1 / +216.1   +343.3 / +342.0
setup, rx clocks    +194.5 / +194.5   +227.6 / +227.6
setup, scan_clk                                         +2,672.2 /        +2,791.0 /
                                                        +2,671.7          +2,790.7
hold, worst clock   +34.9 / +35.3     +14.0 / +14.0     +34.9 / +35.3     +14.6 / +14.6
==================  ================  ================  ================  ================

Every run had 0 slew, capacitance and fanout violations. The sign-off slack group, worst over the mode:

==================  ==========  ==========
Figure              1.2         After
==================  ==========  ==========
setup, func, SS     +46.6       +28.2
setup, func, FF     +228.1      +228.1
hold, func, SS      +34.6       +34.8
hold, func, FF      +13.9       +13.6
setup, shift, SS    +1,781.9    +1,781.9
setup, shift, FF    +1,892.9    +1,892.9
==================  ==========  ==========

The worst setup path after the change runs from ``u_regport.span_inv[11]`` to
``u_pilot_tracker.u_fit.part_slope_high[22]``. Shift setup keeps its 1.78 ns, as it is limited by a reset input.
The sign-off electrical group passed all 13 items in both modes at SS, TT and FF, with the worst slew 0.242 ns
against 0.32 ns (``hold4610/Y`` at SS) and no pin over its capacitance limit.

Clocks, lanes and hold buffers
------------------------------

No clock cell was swapped, but the 415 flops have less clock-pin capacitance at RVT and LVT. At SS the latest
``core_clk`` register came 0.2 ps earlier (235.7 to 235.5 ps), and skew went from 28.4 to 28.2 ps. ``mem_clk`` and
the receive clocks did not move.

The lane report (``build/flow/final/lanes_after.txt``) is the same as release 1.2's, line for line, at both corners.
The windows are -5.0 to +16.3 ps (rxa) and -5.9 to +16.0 ps (rxb) at SS, and -6.3 to -1.7 ps and -5.9 to -1.4 ps
at FF, with no band spread above 3.2 ps.

The hold ECO found no pin under its 10 ps margin, before or after, so the layout keeps its 3,886 hold buffers.

Checks of the script
--------------------

``vt_recover.tcl`` stops with ``VT_SETUP_MARGIN 'abc' is not a margin in ps`` (exit 1) for a margin of ``abc``,
``-5`` or an empty one. The fill step's hook stops with ``Vt swap _077998_ to NAND2x1_ASAP7_75t_XL: no such instance
or master`` (exit 1) for a swap list that names a master the kit does not have. Two runs of the choice on the same
database gave the same swap list, and the second ECO and final run gave the same final DEF.

Not checked
-----------

DRC, LVS, antennas, IR drop, equivalence and the gate-level simulation were not run on the new layout. A swap
keeps the cell's size and pin shapes, release 1.2 already places the three flavours side by side, and the fill
step picks its filler and decap flavours again around the new cells. The power figures are for the streaming
window only, and the whole-run figure was not measured. Cell area was not measured again by the sign-off
placement check, but the swapped cells have the same size.
