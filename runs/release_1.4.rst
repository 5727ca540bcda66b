Release 1.4
===========

Release 1.4 is commit 8c07980. Its RTL mends release 1.3's deframer lock search and its output-range limit above
W = 12 (run record "Lock search and output-range limit"), and the layout is a new run from synthesis with release
1.3's floorplan, constraints and flow settings. Pins, LEF, both SDC files and the limits are release 1.3's. It needs
no ECO of an earlier release. ``make signoff SIGNOFF_CPUS=10 HANDOFF_JOBS=3 SIGNOFF_FLAGS=--release`` was run on a
fresh clone of it, beside the folder that holds the specification's lock, with an empty build folder. The run built
the layout, the hand-off views and releases 1.0 to 1.3 from their own commits, then ran the sign-off command and
every own check, in 50 minutes. Releases 1.2 and 1.3 were built a few minutes ahead by ``make final`` in their
unpacked trees on other cores (``FLOW_CPUS`` 4-7 and 8-11, the same 4 threads), so the run found their layouts up to
date and checked their DEFs. Excerpts are in ``release_1.4.txt``::

  PASS  drc          3 of 3 items passed, 1140 s
  PASS  mutants      2 of 2 items passed, 1410 s
  PASS  faults       15 of 15 items passed, 556 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS fde_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF has sha256 4101a001ec21..., the same as the layout that the record run before it read in the working
tree. Its figures were written to ``runs/signoff.csv`` by that run, since a release run writes no record::

  signoff run signoff/fde_slice.toml --only placement,slack,routing,power,clocks,ir,electrical,corners,parasitics,
    grid,macros,antenna,goals --record --out build/signoff/rec14 -j 8
  signoff run signoff/fde_slice.toml --only size --record --out build/signoff/recsize -j 2

The first one's goals check failed only because the bench's figures are not measured without the bench group.

The summary that ``make signoff`` printed lists every own check of the layout: cells, floorplan, scan shift, X
check, clocks at SS and FF, lanes, abstract, timing models, the LEF against release 1.0's and the equivalence of
the routed netlist with the RTL. All passed. The final DEFs of releases 1.0 to 1.3 came out byte for byte as
released.

Release 1.3 against release 1.4
-------------------------------

Power is on the workload's streaming window (5,441 to 8,908 ns) at SS. Release 1.4's groups come from ``make
recovery-baseline`` on the record run's power folder, release 1.3's from its record.

=====================================  ================  ================
Figure                                 Release 1.3       Release 1.4
=====================================  ================  ================
Synthesized cells                      48,924            49,522
Registers                              11,471 in chains  11,495 in chains
Power on the window                    40.15 mW          40.15 mW
Standard cells on the window           23.80 mW          23.80 mW
Clock network                          14.52 mW          14.45 mW
Registers and logic                    9.09 mW           9.16 mW
Hold buffers                           0.15 mW           0.15 mW
Standard-cell leakage                  0.47 mW           0.47 mW
SLVT share (cell check)                6.7%              7.5%
Cell area (sign-off)                   8,640.8 um2       8,683.8 um2
Utilization, synthesized / final       51.7% / 54.3%     51.9% / 54.5%
Static IR drop, VSS / VDD              1.77% / 1.54%     1.78% / 1.54%
Flops without a clock gate             1,205, 1.188 mW   1,229, 1.210 mW
Hold buffers in all                    711               760
  at SRAM inputs                       22 on 21 pins     71 on 38 pins
  at ``cap_in_*`` (from ports)         513 on 257 pins   513 on 257 pins
  at scan inputs (SI)                  86 on 32 pins     82 on 28 pins
  at other D pins                      87 on 44 pins     90 on 47 pins
  other (output ports)                 3 on 1 pin        4 on 1 pin
Signal wire                            275,920 um        276,190 um
Global-route edges over capacity       34                43
=====================================  ================  ================

The deframers' ten-UI histories and word counters add 24 flops, none behind a clock gate, and the synthesized
netlist has 598 more cells.

Slack in ps from the sign-off command, worst over all clocks and paths of the mode:

======================  ==========  ==========  ==========  ==========
Figure                  1.3 SS      1.3 FF      1.4 SS      1.4 FF
======================  ==========  ==========  ==========  ==========
setup, func             +28.3       +228.6      +28.0       +228.3
hold, func              +12.2       +4.1        +22.0       +2.9
setup, shift            +1,705.2    +1,858.8    +1,737.0    +1,877.6
hold, shift             +12.2       +4.1        +22.0       +2.9
======================  ==========  ==========  ==========  ==========

=========================================  ==================  ==================
Figure                                     Release 1.3         Release 1.4
=========================================  ==================  ==================
core_clk insertion, latest register        264.9 ps            269.8 ps
core_clk at the SRAM pins                  197.5 to 229.0 ps   202.1 to 237.9 ps
core_clk skew, registers / with SRAMs      34.0 / 67.4 ps      24.1 / 67.7 ps
mem_clk insertion / skew                   286.5 to 293.1 /    279.2 to 284.0 /
                                           6.6 ps              4.9 ps
rxa / rxb insertion                        130.2 / 123.7 ps    122.0 / 131.2 ps
out_* registers from the mean, SS / FF     8.1 / 3.6 ps        8.3 / 5.0 ps
Capture bus from the mean, SS / FF         4.9 / 3.4 ps        2.0 / 2.5 ps
Lanes, data minus clock, SS                -10.8 to +19.5 ps   -11.1 to +18.6 ps
Lanes, data minus clock, FF                -6.8 to +1.6 ps     -6.6 to +1.6 ps
Lane spread within a band                  2.9 ps              2.1 ps
Scan chains / flops / shift cycles         16 / 11,471 / 944   16 / 11,495 / 946
Timing models, largest difference          1.7 ps              1.6 ps (reg_in setup, FF)
=========================================  ==================  ==================

The per-lane report of this layout is ``lanes_8c07980.txt``.

Mutants, coverage, faults and DRC
---------------------------------

The default mutant draw caught 26 of 30 over all modules (86.7%, bar 85%) and 15 of 20 in control logic (75.0%, bar
70%), with release 1.3's nine survivors (12, 17, 27, 28, 95, 100, 104, 105 and 107). Coverage was 99.5% of lines
(1,207 of 1,213) and 99.0% of branches (521 of 526). The deframer's only uncovered branch is its frame count's
stop at 0xFFFF. The bench passed all 12 runs, and the gate simulation passed them on the synthesized and the final
netlist from four start states. The register proof left 925 of 35,746 compare points to 20,000 random cycles.

The ``--seed 1`` and ``--seed 2`` draws were run on the working tree after the release run, each as ``signoff run
signoff/fde_slice.toml --only mutants --seed N -j 7``. Both give release 1.2's figures with release 1.2's
survivors (run record "Limit compares, faults and mutant draws after release 1.1", section Mutant draws). The
three draws hold nine mutants of the deframer, three each, and all nine were caught (by ``test=framing``,
``test=capacity`` and ``test=reset_mem``)::

  PASS  mutants      2 of 2 items passed, 438 s       (--seed 1: 26 of 30, 19 of 20; survivors 8, 14, 17, 19, 103)
  FAIL  mutants      1 of 2 items passed, 447 s       (--seed 2: 22 of 30, 16 of 20; survivors 1, 4, 8, 18, 23,
                                                       26, 27, 29, 90, 94, 104, 107)
          fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The faults check caught all 15 faults of the configuration, on release 1.4's views where a fault damages a view.

The release draw checked 49 of the die's 242 windows of the DRC deck with no violation, beside 28,579 markers in
13 rules that stock blocks break too. 32 draws of other seeds on the release layout, two of them chosen by probing
this layout, checked the other 193 windows, all clean (run record "DRC windows of release 1.4").

What failed or went unchecked
-----------------------------

- ``make hold-correlation`` on this layout fails: ``hold correlation: FAIL, derived margin 6 ps over the flow's 5
  ps``. The largest difference under 30 ps is +4.05 ps at ``u_blender.u_ram.u_macro/wd_in[9]`` (flow 22.35 ps,
  sign-off 18.30 ps at FF), with a standard deviation of 0.68 ps. Sign-off reads +2.9 ps of hold at FF, so the
  routed repair's 5 ps left less than 3 ps, and the margin stays as release 1.3 set it (run record "Hold
  correlation of release 1.2 and the routed repair margin").
- The synthesized netlist takes 51.9% of the fixed core, and the floorplan step stops above 52%, so about 20 um2
  of further cells would stop it.
- The DRC deck reads 49 of the 242 windows a draw, so the release draw left 193 unchecked. 32 further draws on the
  release layout checked all 242, with 0 violations. The SRAMs are black boxes in DRC and LVS.
- The mutant draw of the release is the default one, which passes with no margin over all modules (26 of 30).
  The ``--seed 2`` draw fails over all modules, as it has since release 1.1 (below).
- Equivalence and the register proof compare with ``scan_en`` and ``scan_mode`` low. Scan is checked by the
  project's shift simulation, through all 16 chains of the routed netlist.
- Power counts no glitches, and the SRAMs stand at their specified 1.5 mW.
- The hold-buffer classes come from the baseline script, not from a sign-off report, and the flops by drive
  strength were not counted on this layout.
