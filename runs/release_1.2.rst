Release 1.2
===========

Release 1.2 is commit 84a0d3a. It carries release 1.1's function in its sources, with the saturation status folded
into the RTL, the model and the bench, and it is a new layout of them, built with release 1.0's floorplan, pin plan,
constraints and flow settings, unchanged. ``make signoff SIGNOFF_CPUS=8 HANDOFF_JOBS=3 SIGNOFF_FLAGS=--release`` was
run on a fresh clone of it with an empty build folder. The run built the layout, the hand-off views and releases 1.0
and 1.1 from their own commits, then ran the sign-off command and every own check. It took 118 minutes on
eight cores, beside DRC probes and draws and a CI run on the other cores. Excerpts are in
``release_1.2.txt``::

  PASS  drc          3 of 3 items passed, 2336 s
  PASS  faults       15 of 15 items passed, 1804 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fde_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF has sha256 50e81e0b3a92..., the same as the candidate layout that the recovery baseline and a whole
sign-off run at 2aa8618 (without the release bars, ``SIGNOFF PASS``) read. With ``--release`` nothing may be
pending. The sign-off command writes no record in a release run, so the figures of release 1.2 were written to
``runs/signoff.csv`` before it by a run of their own on the same layout, and the release's record check compared
its figures with them (19 of 19 items passed)::

  signoff run signoff/fde_slice.toml --only lock,design,size,placement,routing,bench,power,parasitics,slack,corners,
    sdc,constrained,exceptions --record -j 4 --out build/signoff/record12
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=8920.7 wire_length_um=2.7594e+05 power_mw=30.987 setup_slack_ns=0.046605
    hold_slack_ns=0.013883 timed_endpoints=47738 ...

A first release run at 85fc623 had ``--record`` among its flags. It built the layout (the same DEF), both earlier
releases and the views, and every own check passed, but the sign-off command stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your own``. A second one at 82e07ed ended
with the machine before the sign-off command had finished, and left no verdict. The commits between 85fc623 and
84a0d3a add records, the recovery baseline's make rules, the text of two bench failure messages, the recorded
figures and a fix to the script that places DRC windows.

The summary that ``make signoff`` printed at the end lists every own check of the layout: cells, floorplan, scan
shift, X check, clocks at SS and FF, lanes, abstract, timing models, the LEF against release 1.0's and the
equivalence with release 1.1's routed netlist. All passed. Releases 1.0 and 1.1 were built from commit 6cdca9a in
the same run, and their final DEFs came out byte for byte as released (sha256 093ba973ad43... and ded218cb1acd...).

The flow closed on the new sources as it stands, so nothing in it was changed. The outline follows from the cell
area at 52% utilization, and the 251 added cells leave it at 212.76 x 106.38 um, so the pins, the SRAM row and the
grid are release 1.0's and ``make check-lef`` found the LEF equal to release 1.0's. Global routing ended with 33
gcell edges over their adjusted capacity, all with free tracks (1.0: 34), and the flow's hold step found every hold
check above its 10 ps margin after it swapped 18 lane cells.

Equivalence with release 1.1
----------------------------

``make equiv-release`` compares the routed netlist of 1.2 with release 1.1's routed ECO netlist, both built in this
run, with ``scan_en`` and ``scan_mode`` held low and the scan outputs left out, since the chain order differs.
Registers pair by name, one to one. Each flop behind a clock gate (10,266 flops behind 168 gates) takes the gate's
enable at its D pin in both netlists before the compare. Release 1.1's read-data ECO leaves the read strobe to the
clock gate, so without that step the D pins of the 32 ``u_regport.reg_rdata`` flops differ from synthesis, but only
on cycles that the gate blocks. A difference in the enable logic itself is still found::

  verdict   EQUIVALENT (exit 0)
  compare points: total 47649, proved 47649, undecided 0, failed 0

No point was left undecided. While the target was written it was seen to fail on release 1.0's routed netlist (57
flops without a partner, so no answer), on a copy of 1.1 with one read-data gate changed from OR to AND (1 point
failed) and on a copy whose read-data gate enable was widened (32 points failed), and to pass on release 1.1's
synthesized netlist against its routed one. The sign-off command's own equivalence proved all 11,471 registers, 304
outputs and 957 macro inputs of the routed netlist equal to the synthesized one, and its register proof against
the RTL left 925 of 35,674 compare points (1.1: 929) to 20,000 random cycles.

Release 1.1 against release 1.2
-------------------------------

Slack in ps from the sign-off command, worst over all clocks and paths of the mode:

======================  ==========  ==========  ==========  ==========
Figure                  1.1 SS      1.1 FF      1.2 SS      1.2 FF
======================  ==========  ==========  ==========  ==========
setup, func             +45.4       +228.0      +46.6       +228.1
hold, func              +31.1       +11.1       +34.6       +13.9
setup, shift            +1,794.6    +1,900.8    +1,781.9    +1,892.9
hold, shift             +31.1       +11.1       +34.6       +13.9
output setup, shift     +1,753.8    +1,885.2    +1,796.1    +1,903.3
output hold, func       +101.0      +46.6       +101.4      +47.2
======================  ==========  ==========  ==========  ==========

Setup at SS gains 1.2 ps, now limited in a twiddle multiplier of the inverse FFT
(``u_ifft.group[3].twiddle.u_twiddle.product_us[23]``). Hold at FF is back at release 1.0's +13.9 ps, since the new
flops' scan links are stitched by the flow and repaired with the rest.

=========================================  ==================  ==================
Figure                                     Release 1.1         Release 1.2
=========================================  ==================  ==================
Cells from synthesis (sign-off count)      48,924              48,924
Registers                                  11,471              11,471
Placed standard cells                      57,459              56,900
Cell area (sign-off, no taps or SRAMs)     8,972.6 um2         8,920.7 um2
Utilization                                55.9%               55.6%
SLVT share (cell check)                    12.5%               12.2%
Hold buffers                               3,935               3,886
Workload power at SS                       31.20 mW            30.99 mW
Of it in the SRAMs                         16.31 mW            16.32 mW
Static IR drop, VSS / VDD                  1.74% / 1.51%       1.74% / 1.51%
Signal wire                                280,558 um          275,936 um
core_clk insertion, latest register        228.9 ps            227.8 ps
core_clk at the SRAM pins / skew           245.5 / 23.7 ps     244.9 / 27.9 ps
mem_clk insertion / skew                   292.2 to 299.2 /    283.8 to 291.0 /
                                           7.0 ps              7.2 ps
rxa / rxb insertion                        130.1 / 123.8 ps    129.4 / 124.5 ps
out_* registers from the mean, SS / FF     7.2 / 5.0 ps        6.6 / 3.6 ps
Capture bus from the mean, SS / FF         3.9 / 3.2 ps        5.2 / 3.5 ps
Lanes, data minus clock, SS                -11.3 to +17.2 ps   -8.7 to +20.1 ps
Lanes, data minus clock, FF                -7.1 to +1.7 ps     -6.6 to +1.9 ps
Lane spread within a band                  1.9 ps              3.1 ps
Scan chains / flops / shift cycles         16 / 11,471 / 957   16 / 11,471 / 944
Timing models, largest difference          1.5 ps              1.7 ps (model pessimistic)
Cells added / removed by an ECO            1,029 / 262         none
=========================================  ==================  ==================

Release 1.1's column is from its run record "Release 1.1", its hold-buffer count from the run record "Power and area
baseline of release 1.2", which counted 1.1's layout too. Release 1.2's column is from this run, and its hold
buffers from that record. The ECO's cost goes away: 559 fewer placed cells, 51.9 um2 less cell area and 4,622 um
less signal wire than release 1.1, most of it the ECO's copied cones, its re-implemented angle multiplier and the
buffers that isolated its new loads. The per-lane report of this layout is ``lanes_2a6ce8e.txt``. The lanes are
routed anew, and the flow's lane step chose other swaps than for release 1.0: the first two delay buffers of each rxb
lane to LVT and rxa as placed (18 cells), where release 1.0 took rxa's capture branch and the first rxb buffer
(10 cells). Both bands end 4.0 ps early at FF by the flow's measure (release 1.0: 3.0 and 4.7 ps).

The 16 endpoints that release 1.1 left under their release 1.0 slack are listed below with their slack at SS in
ps from the flow's timing script, which reads release 1.0's worst endpoint at +36.5 ps where sign-off gives +45.3
ps. Release 1.0's and 1.1's columns are those of the run record "Saturation-status ECO on the routed 1.0 database",
and release 1.2's comes from ``make timing-final`` on the release layout:

================================================  ===========  =====  ======
Endpoint                                          Release 1.0  1.1    1.2
================================================  ===========  =====  ======
``u_blender.u_high_weight.product_im[19]``        +41.8        +40.0  +137.8
``u_pilot_tracker.u_cross.product_ri[21]``        +43.1        +42.5  +75.5
``u_blender.u_rotation.product_ii[23]``           +47.5        +42.7  +58.8
``u_blender.u_high_weight.product_im[18]``        +45.0        +43.1  +137.8
``u_blender.u_rotation.product_ir[24]``           +45.7        +43.3  +75.7
``u_blender.u_rotation.product_ii[25]``           +48.3        +43.5  +40.8
``u_blender.u_rotation.product_ri[22]``           +49.1        +43.6  +64.7
``u_blender.u_low_calibration.product_ri[20]``    +44.8        +44.2  +62.7
``u_blender.u_rotation.product_rr[23]``           +49.3        +44.3  +51.0
``u_blender.u_low_calibration.product_ri[21]``    +45.2        +44.6  +54.6
``u_blender.u_low_weight.product_im[17]``         +47.9        +44.6  +82.8
``u_blender.u_low_calibration.product_ri[22]``    +45.3        +44.6  +51.0
``u_pilot_tracker.u_fit.estimate_slope[12]``      +57.5        +44.7  +53.3
``u_blender.u_high_weight.product_re[17]``        +46.6        +45.0  +117.4
``u_blender.u_low_weight.product_re[17]``         +46.2        +45.1  +71.1
``u_pilot_tracker.u_cross.product_ri[20]``        +45.8        +45.1  +79.2
================================================  ===========  =====  ======

Fourteen are now at or above their release 1.0 slack. ``product_ii[25]`` (+40.8 ps) and ``estimate_slope[12]``
(+53.3 ps) stay under it, but in a new placement, and both are well above the layout's worst endpoint in the same
script (+33.6 ps, ``u_fft.group[1].twiddle.u_twiddle.product_us[23]``; release 1.0: +36.5 ps).

Mutants, faults and DRC
-----------------------

The default mutant draw caught 26 of 30 over all modules (86.7%, bar 85%) and 15 of 20 in control logic (75.0%,
bar 70%). The survivors are release 1.1's, at the same numbers (12, 17, 27, 28, 95, 100, 104, 105 and 107), each
shown to change nothing at the ports for a stimulus that the specification allows (run records "Surviving mutants of
release 1.1" and "Limit compares, faults and mutant draws after release 1.1"). On the same sources the ``--seed 1``
draw passed (26 of 30, 19 of 20) and the ``--seed 2`` draw failed over all modules (22 of 30, 16 of 20), as for
release 1.1. Coverage was 99.5% of lines (1,200 of 1,206) and 99.0% of branches (519 of 524).

The faults check caught all 15 faults of the configuration: the four RTL hazards of release 1.0, the five of the
saturation status (the inverse FFT's flags without valid, counts that take flush blocks, discarded positions counted,
the weighted products' flag without valid and an inverse-FFT limit compare that drops bit 0), the scan clock
inverted at the rxb clock mux, and the four damaged files of the own checks (clock, lane, abstract, model) with the
changed LEF for ``make check-lef``. The last ones now damage release 1.2's views in ``build/handoff/``.

The release draw checked 49 of the die's 242 windows of the DRC deck with no violation, beside 29,018 markers in
14 rules that stock blocks break too (1.1: 29,125 in 13). 29 draws of other seeds on the release layout checked
the other 193 windows, all clean (run record "DRC windows of release 1.2").

What failed or went unchecked
-----------------------------

- The DRC deck reads 49 of the die's 242 windows a draw, so the release draw left 193 unchecked. 29 further draws
  on the release layout checked all 242, with 0 violations (run record "DRC windows of release 1.2").
- The mutant draw of the release is the default one, which passes with no margin over all modules (26 of 30). The
  ``--seed 2`` draw fails its bar with survivors that change nothing at the ports (run record "Limit compares,
  faults and mutant draws after release 1.1").
- A calibration-product flag without its valid is not caught and cannot be at the ports, so the planted fault is the
  weighted products' flag without its valid instead.
- The equivalence with release 1.1 rests on the clock-gate step above, which is the project's own rewrite of both
  netlists; it was seen to fail on changed enables but is not itself proved.
- Equivalence and the register proof compare with ``scan_en`` and ``scan_mode`` low. Scan is checked by the
  project's shift simulation, through all 16 chains of the routed netlist.
- The register proof left 925 compare points to random cycles.
- 29,018 DRC markers in 14 rules that stock blocks break as well were not judged (1.1: 13 rules). The SRAMs are black
  boxes in DRC and LVS, and their power rests on their views.
