Power recovery of release 1.3
=============================

Release 1.3 lowers the standard-cell power of release 1.2 by layout work alone. This record gives the estimate of
each class from the before figures, the trials that decided the flow, each judged with the flow's power estimate
(``make power-estimate ESTIMATE_STAGE=final``, run record "Power estimate in the layout session") and the flow's
timing, and the sign-off figures of the layout that was kept. The release run itself is the run record "Release
1.3".

Before figures
--------------

Release 1.2's layout (commit 84a0d3a, final DEF sha256 50e81e0b3a92...) was measured on the streaming window
(5,441 to 8,908 ns of the workload) with the sign-off power group alone and ``make recovery-baseline``::

  signoff run signoff/fde_slice.toml --only power --out build/signoff/power12w -j 4
  PASS  power        6 of 6 items passed, 392 s
  figures: power_mw=42.272
  make recovery-baseline BASELINE_RELEASE=1.2w BASELINE_SIGNOFF=build/signoff/power12w CHECK_DEF=<1.2 final DEF>

Of the 42.27 mW the SRAMs take 16.35 mW and the standard cells 25.92 mW: the clock network 15.65 mW (tree 5.19,
gates 0.35, flop clock pins 10.12), registers 2.61, logic 6.81, hold buffers 0.81 and lane cells 0.04 mW. The
standard cells leak 0.80 mW, 0.63 mW of it in SLVT cells. On the whole run the same layout drew 30.99 mW with 14.67
mW in the standard cells, so the window weighs the clock network and the logic about 1.7 times as much.

Estimates from the before figures
---------------------------------

=====================================  ======================================================  ========
Class                                  Rule applied to the before figures                      Estimate
=====================================  ======================================================  ========
hold buffers                           0.808 mW in 3,886 buffers, at the goals' 1,564          0.48 mW
SLVT leakage                           0.427 mW of SLVT leakage outside the clock and lane     0.19 mW
                                       cells, half of it taken to LVT or RVT at 90% less
core and memory trees in LVT           Liberty's internal energy of an LVT buffer is 0.67 to   1.00 mW
                                       0.70 of the SLVT one (BUFx4 to BUFx16f at SS), on the
                                       tree's 2.50 mW and the gates' 0.23 mW, and LVT leaks
                                       about a ninth of SLVT on their 0.20 mW
flop and logic sizing                  the 152 x4 flops at 1.78 uW of clock-pin power against  0.14 mW
                                       0.87 uW for an x1
total                                                                                          1.81 mW
=====================================  ======================================================  ========

1.81 mW is 7.0% of 25.92 mW, so the goal of ``signoff/fde_slice.toml`` is 7% rather than 5%: standard cells at most
24.10 mW on the window, the total at most 40.46 mW, and cell area at most release 1.2's 8,920.7 um2.

Trials
------

Every trial below is a whole flow from synthesis to the final database in ``build/flow/``, four threads on cores 0
to 3, judged with the power estimate on the final database and ``make timing-final``. Release 1.2's final layout
reads 26.18 mW of standard cells in the same estimate, 1.0% above the sign-off figure.

SRAM clocks. The first trial moved each SRAM's clock buffer up the ``core_clk`` tree and left it beside its SRAM.
Its inputs met 17 to 50 ps of hold at FF, but the long stub from the upper tree buffer to the SRAM slowed every
register below that buffer::

  [INFO FLW-0951] clock_tree: core_clk slow  10549 registers, latency mean  237.6, min  222.6, max  248.3 ps
  [INFO FLW-0953] clock_tree: core_clk slow  mean  302.6 ps,  91 port registers, farthest -11.4 ps

Moving the buffer to the upper tree buffer's place took the mean to 262.1 ps, but the SRAM pin then had the long
wire and its hold went to -124.9 ps. The kept form puts a feeder (BUFx12f) beside the tree buffer that the SRAM's
buffer is fed from, and never taps the root mux's output, whose weak OA222 slowed the whole tree. That left the
mean at 243.3 ps. On the kept layout the SRAMs hang two or three tree buffers above their leaf's parent, their inputs
hold +1.3 to +40.7 ps at FF on the tree step's estimate and at least +15.2 ps after routing, so the routed repair
puts no buffer on an SRAM input. Their setup keeps at least 335 ps at SS.

Power recovery in the repair. ``repair_timing -recover_power 100 -setup_margin 35`` after the tree changed no cell
(its table ends with 0 sized and 0 removed), so it was taken out again.

Hold margin. With the margin of 4 ps that the correlation on release 1.2 gave, the routed repair put 651 buffers on
305 pins. Sign-off read hold +3.5 ps at FF on that layout, and ``make hold-correlation`` on it derived 5 ps (largest
difference 2.72 ps at ``u_overlap.u_ram.u_macro/ren_in``, standard deviation 0.65 ps), so the margin went to 5 ps.

Vt and sizing. The Vt recovery on the routed design (run record "Vt recovery on the routed layout of release 1.2")
swapped 2,751 cells on the first trial that had it. Two trials then ran side by side in clones of the same commit:

======================================  ==========  =======  ==========  ======  ======
Trial                                   Estimate    Change   Leakage     x4      Setup
                                        mW                   mW          flops   SS ps
======================================  ==========  =======  ==========  ======  ======
Release 1.2                             26.176                0.803      152     +33.6
Hold fixes and Vt recovery              25.202      -3.7%     0.620      124     +23.4
and setup repair on failing paths only  25.141      -4.0%     0.617      54      +23.5
and LVT core and memory trees           24.374      -6.9%     0.500      178     +22.8
both                                    24.104      -7.9%     0.481      54      +23.4
both, without cell moves in the repair  24.143      -7.8%     0.465      131     +23.1
======================================  ==========  =======  ==========  ======  ======

Setup is the flow's routed figure at SS, which read about 5 ps below sign-off on these layouts. The LVT trees took
the ``core_clk`` mean from 237.6 to 265.9 ps at SS after the tree, still far under 350 ps, and the memory tree
reaches its 300 ps with the same three pad buffers. The repair after the tree is kept to the cells of failing paths
by the router's own option (``CTS_REPAIR_OPTIONS`` in the tool layer). Without it the repair resized 12,743 cells
(2,131 up, 537 down), most of them on paths that met.

Model check. The hand-off views of the layout with both changes failed ``make check-model`` on one row::

  scan_out   setup  shift  SS         7277.3     7279.5        +2.2  MISS
  models func shift: FAIL, 1 misses

The flat path ends at ``scan_chain2_out_buffer``, which the repair had moved from its place beside the pin (180.8,
2.2 um) to (161.0, 11.3 um) while it took 143 cells off the supply rails that sag most. The port net then carried
5.6 fF, and the view's table between 5.76 and 11.52 fF came out 2.1 ps faster than the flat path. With the repair's
cell moves turned off the buffer stays beside its pin and the row reads +1.1 ps, and every own check passed on that
layout, which is the one kept.

SRAM lead. On that layout (commit e6556a8) the SRAM clock pins arrived from 176.1 ps at SS and the latest register
at 272.1 ps, so the ``core_clk`` skew with the SRAM pins counted was 96.0 ps against its 80 ps target, which the clock
check had judged on the registers alone (32.5 ps). The check now judges both, and the climb stops before a level
that would take an SRAM clock more than 60 ps ahead of the latest register at SS on the tree step's estimate
(``SRAM_CLOCK_LEAD``). Two to three levels stay, 22 hold buffers come back at 21 SRAM inputs, and the skew with the
SRAM pins falls under 80 ps (run record "Release 1.3").

Clock-mux selects. A sign-off run with the electrical group on the next layout failed::

  FAIL  electrical   11 of 13 items passed, 138 s
        fail slew/func/SS: 5 pins over; worst _054285_/A1 0.4957 ns (at most 0.32), _054985_/A1 0.4953 ns (at most 0.32)

One INVx1 drove the select pins of all four root muxes across the die. The muxes are moved amid their loads before
the tree, and the select is constant under case analysis in both modes, so no repair of the flow sees its slew and
the flow's own limit reports showed none. In release 1.2 the setup repair after the tree had buffered that net
while it sized every cell together, and kept to failing paths it no longer does. ``flow/clock_prep.tcl`` now
buffers each select net that two or more muxes share, with a BUFx6f at its driver and a BUFx2 beside each mux,
and keeps the buffers from later repairs. The electrical group then passed (13 of 13).

The kept layout
---------------

Commit 562e52d's flow gave the final DEF sha256 ccc041766c68..., which the record run and the release run read::

  signoff run signoff/fde_slice.toml --only placement,slack,routing,power,clocks,ir,electrical,corners,parasitics,
    grid,macros,antenna --record --out build/signoff/rec13 -j 7
  figures: die_area_um2=22633 core_area_um2=21273 cell_area_um2=8640.8 wire_length_um=2.7592e+05 power_mw=40.15
    period_ns=1 setup_slack_ns=0.028323 hold_slack_ns=0.004054

``make recovery-baseline BASELINE_RELEASE=1.3 BASELINE_SIGNOFF=build/signoff/rec13`` sorted the 40.15 mW:

==============================  ========  ========  ========  ============
mW on the window                1.2       1.3       Change    Estimate
==============================  ========  ========  ========  ============
Clock network                   15.654    14.523    -1.131
  tree buffers, inverters, mux  5.188     4.365     -0.823
  clock gates                   0.352     0.255     -0.097
  flop clock pins               10.115    9.903     -0.212
Registers                       2.608     2.432     -0.176
Combinational logic             6.811     6.657     -0.154
Hold buffers                    0.808     0.147     -0.661    -0.48
Lane delay and branch cells     0.040     0.041     +0.001
Standard cells                  25.921    23.800    -2.121    -1.81
  of it leakage                 0.803     0.468     -0.335    -0.19 (SLVT)
SRAMs                           16.351    16.350    -0.001
Total                           42.272    40.150    -2.122
==============================  ========  ========  ========  ============

The standard cells draw 8.2% less than release 1.2's on the window, against the goal's 7%. The trees' LVT step is
in the clock network's rows and took its estimate (1.00 mW) nearly in full: 0.82 mW in the tree, 0.10 mW in the gates
and 0.16 mW of leakage. Sizing is spread over the registers, logic and flop clock pins (0.54 mW together, with the
Vt swaps' share of internal power), more than its 0.14 mW estimate, because the repair on failing paths alone also
left the logic smaller.

What failed or went unchecked
-----------------------------

- ``make hold-correlation`` failed its own rule on the layout of commit e6556a8: the largest difference among
  endpoints under 30 ps was 3.74 ps, at an SRAM write-data pin with 29.7 ps of flow slack, and with two standard
  deviations (0.70 ps) that gave 6 ps against the flow's 5 ps. The margin was not raised again, because each rise
  changes the layout that the next sample is drawn from, and the rule's largest differences sat on pins 20 ps or
  more above the margin. On the kept layout the target passes at 5 ps (2.99 ps and 2 x 0.77 ps).
- The estimates of the classes are the rules in the table above. They were not each checked in a trial of their own
  before the flow changed; the trials judged the classes in the order given.
- The power estimate and the sign-off power count no glitch power, and the SRAMs stand at their specified 1.5 mW.
- The trials ran at four threads. Results at another thread count were not compared.
