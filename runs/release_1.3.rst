Release 1.3
===========

Release 1.3 is commit e453799. It is a new layout of release 1.2's sources with less standard-cell power, and
its RTL, testbench, pins, LEF, both SDC files and limits are release 1.2's. ``make signoff SIGNOFF_CPUS=8
HANDOFF_JOBS=3 SIGNOFF_FLAGS=--release`` was run on a fresh clone of it with an empty build folder, pinned to nine
cores beside DRC draws on the other six. The run built the layout, the hand-off views and releases 1.0, 1.1 and 1.2
from their own commits, then ran the sign-off command and every own check. It took 44 minutes. Excerpts
are in ``release_1.3.txt``::

  PASS  drc          3 of 3 items passed, 829 s
  PASS  mutants      2 of 2 items passed, 1244 s
  PASS  faults       15 of 15 items passed, 447 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS fde_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF has sha256 ccc041766c68..., the layout that the record run before it read. The sign-off command
writes no record in a release run, so the figures of release 1.3 were written to ``runs/signoff.csv`` by a run of
their own on the same layout::

  signoff run signoff/fde_slice.toml --only placement,slack,routing,power,clocks,ir,electrical,corners,parasitics,
    grid,macros,antenna --record --out build/signoff/rec13 -j 7
  figures: die_area_um2=22633 core_area_um2=21273 cell_area_um2=8640.8 wire_length_um=2.7592e+05 power_mw=40.15
    period_ns=1 setup_slack_ns=0.028323 hold_slack_ns=0.004054

The summary that ``make signoff`` printed at the end lists every own check of the layout: cells, floorplan, scan
shift, X check, clocks at SS and FF, lanes, abstract, timing models, the LEF against release 1.0's and the
equivalence with release 1.2's routed netlist. All passed. Releases 1.0 and 1.1 were built from commit 6cdca9a in
the same run and release 1.2 from commit 84a0d3a, and their final DEFs came out byte for byte as released
(sha256 093ba973ad43..., ded218cb1acd... and 50e81e0b3a92...).

How the layout was reached is the run record "Power recovery of release 1.3".

Two release runs at cf30d7c came before this one, on the same layout. The first ran from a clone outside the folder
that holds the specification's lock, so its lock check found nothing to compare (``N/A lock``). Its make was stopped,
but its sign-off run went on for ten more minutes, beside the second run, and ended with ``SIGNOFF FAIL``: 8 of its
15 planted-fault copies ended with exit 143 when they were stopped with the make, which is no finding, and its
record check failed on the new goal's figure::

  FAIL  record       18 of 19 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): standard_cell_power_mw

That figure was then recorded (``--only placement,power,goals --record``: standard_cell_power_mw=23.80), which is
the last commit before this run. The second, from a clone beside the lock, was stopped for the same reason before
its sign-off run had begun.

Equivalence with release 1.2
----------------------------

``make equiv-release`` compares the routed netlist of 1.3 with release 1.2's routed netlist, built in this run,
with ``scan_en`` and ``scan_mode`` held low and the scan outputs left out, since the chain order differs. Registers
and clock gates pair by name, one to one, and no netlist is rewritten before the compare, since both come from one
synthesis::

  verdict   EQUIVALENT (exit 0)
  compare points: total 47649, proved 47649, undecided 0, failed 0

No point was left undecided. The register proof of the sign-off command against the RTL left 927 of 35,674 (release
1.2: 925) compare points to 20,000 random cycles.

Release 1.2 against release 1.3
-------------------------------

Power and leakage are on the workload's streaming window (5,441 to 8,908 ns) at SS, from ``make recovery-baseline``
on a sign-off power folder of each layout (release 1.2's: ``--only power`` on its own layout; release 1.3's: the
record run). Release 1.2's drop on the window comes from ``--only power,ir`` on its layout. Its figures on the whole
workload are in its record.

==============================  =========  =========  =========  =========  =========  =========
mW on the window                1.2 sw     1.2 int    1.2 leak   1.3 sw     1.3 int    1.3 leak
==============================  =========  =========  =========  =========  =========  =========
SRAMs                           0.062      15.000     1.289      0.061      15.000     1.289
Clock network                   2.608      12.846     0.201      2.630      11.847     0.046
  tree buffers, inverters, mux  2.516      2.503      0.168      2.541      1.786      0.038
  clock gates                   0.092      0.228      0.033      0.089      0.159      0.008
  flop clock pins               0          10.115     0          0          9.903      0
Registers                       1.544      0.866      0.198      1.486      0.838      0.107
Combinational logic             3.624      2.793      0.394      3.636      2.711      0.310
Hold buffers                    0.193      0.610      0.005      0.080      0.067      0.000
Lane delay and branch cells     0.009      0.027      0.004      0.009      0.028      0.005
==============================  =========  =========  =========  =========  =========  =========

=====================================  ================  ================  ===========
Figure                                 Release 1.2       Release 1.3       Estimate
=====================================  ================  ================  ===========
Power on the window                    42.27 mW          40.15 mW
Standard cells on the window           25.92 mW          23.80 mW (-8.2%)  -1.81 mW
Clock network                          15.65 mW          14.52 mW          -1.00 (LVT)
Registers and logic                    9.42 mW           9.09 mW           -0.14 (sizing)
Hold buffers                           0.81 mW           0.15 mW           -0.48
Standard-cell leakage                  0.80 mW           0.47 mW           -0.19 (SLVT)
Leakage, RVT / LVT / SLVT              0.070 / 0.101 /   0.068 / 0.136 /
                                       0.632 mW          0.264 mW
Cells RVT / LVT / SLVT                 39,293 / 10,141   38,053 / 11,682
                                       / 6,963           / 3,598
SLVT share (cell check)                12.2%             6.7%
Cell area (sign-off)                   8,920.7 um2       8,640.8 um2
  clock network                        190.7 um2         194.1 um2
  registers                            4,200.8 um2       4,186.2 um2
  combinational logic                  4,183.4 um2       4,170.0 um2
  hold buffers                         315.0 um2         59.7 um2
Static IR drop, VSS / VDD              1.78% / 1.55%     1.77% / 1.54%
Ungated flops, clock-pin power         1,205, 1.205 mW   1,205, 1.188 mW
=====================================  ================  ================  ===========

The estimates are those of the run record "Power recovery of release 1.3", made from release 1.2's figures by the
rules given there. The 1,205 flops without a clock gate stay as they are (plan, Release 1.3).

=====================================  ========================  ========================  ===========
Hold buffers                           Release 1.2               Release 1.3               Goal
=====================================  ========================  ========================  ===========
At SRAM inputs                         1,499 on 395 pins         22 on 21 pins             150
At ``cap_in_*`` (stage-1 D pins)       1,066 on 257 pins         513 on 257 pins           514
At scan inputs (SI)                    648 on 605 pins           86 on 32 pins
At other D pins                        666 on 407 pins           87 on 44 pins
Other (output ports)                   7 on 2 pins               3 on 1 pin
Scan, internal D and other             1,321                     176                       900
By cell                                2,797 BUFx2,              182 BUFx2, 16 BUFx4,
                                       1,089 BUFx4               12 HB2, 494 HB3, 7 HB4
=====================================  ========================  ========================  ===========

Release 1.2's class counts are the baseline's (962 of its 1,321 scan and internal-D buffers sat on pins that meet
hold without them). Every ``cap_in`` pin but one takes two delay cells, mostly two HB3xp67 (about 30 ps each at
FF). The capture-bus inputs keep 478.7 ps of setup at SS (flat figure of the model check).

========================  ==================  ==================
Flops by drive            Release 1.2         Release 1.3
========================  ==================  ==================
x1                        10,929 (95.3%)      11,296 (98.5%)
x2                        347                 135
x3                        43                  8
x4                        152                 32
Clock-pin power           10.11 mW            9.90 mW
========================  ==================  ==================

The flop counts come from the power estimate on each final layout.

Slack in ps from the sign-off command, worst over all clocks and paths of the mode:

======================  ==========  ==========  ==========  ==========
Figure                  1.2 SS      1.2 FF      1.3 SS      1.3 FF
======================  ==========  ==========  ==========  ==========
setup, func             +46.6       +228.1      +28.3       +228.6
hold, func              +34.6       +13.9       +12.2       +4.1
setup, shift            +1,781.9    +1,892.9    +1,705.2    +1,858.8
hold, shift             +34.6       +13.9       +12.2       +4.1
output setup, shift     +1,796.1    +1,903.3    +1,781.0    +1,897.2
output hold, func       +101.4      +47.2       +100.4      +48.0
======================  ==========  ==========  ==========  ==========

Setup at SS keeps the flow's margin of 20 ps. Hold at FF sits at the routed repair's aim of 5 ps less the
difference to sign-off, at the SRAM of the first FFT group's delay line, from
``u_fft.group[0].u_bf2i.ram_line.u_line.write_data[22]``.

=========================================  ==================  ==================
Figure                                     Release 1.2         Release 1.3
=========================================  ==================  ==================
core_clk insertion, latest register        227.8 ps            264.9 ps
core_clk at the SRAM pins                  244.9 ps            197.5 to 229.0 ps
core_clk skew, registers / with SRAMs      27.9 ps / -         34.0 / 67.4 ps
mem_clk insertion / skew                   283.8 to 291.0 /    286.5 to 293.1 /
                                           7.2 ps              6.6 ps
rxa / rxb insertion                        129.4 / 124.5 ps    130.2 / 123.7 ps
out_* registers from the mean, SS / FF     6.6 / 3.6 ps        8.1 / 3.6 ps
Capture bus from the mean, SS / FF         5.2 / 3.5 ps        4.9 / 3.4 ps
Lanes, data minus clock, SS                -8.7 to +20.1 ps    -10.8 to +19.5 ps
Lanes, data minus clock, FF                -6.6 to +1.9 ps     -6.8 to +1.6 ps
Lane spread within a band                  3.1 ps              2.9 ps
Scan chains / flops / shift cycles         16 / 11,471 / 944   16 / 11,471 / 944
Timing models, largest difference          1.7 ps              1.7 ps (model pessimistic)
Signal wire                                275,936 um          275,920 um
=========================================  ==================  ==================

The per-lane report of this layout is ``lanes_e453799.txt``. Every lane window moved by 2.1 ps at most from release
1.2's, because the lane cells are left out of the Vt recovery by name and by trace, and the flow's lane step swapped
9 lane cells.

Mutants, faults and DRC
-----------------------

The default mutant draw caught 26 of 30 over all modules (86.7%, bar 85%) and 15 of 20 in control logic (75.0%, bar
70%), with release 1.2's survivors (12, 17, 27, 28, 95, 100, 104, 105 and 107), since the RTL is the same. Coverage
was 99.5% of lines (1,200 of 1,206) and 99.0% of branches (519 of 524). The bench passed all 12 runs, and the gate
simulation passed them on the synthesized and the final netlist from four start states.

The faults check caught all 15 faults of the configuration: the four RTL hazards of release 1.0, the five of the
saturation status, the scan clock inverted at the rxb clock mux, and the damaged views of the own checks (clock,
lane, abstract, model) with the changed LEF for ``make check-lef``, now on release 1.3's views. The clock fault's
0.2 pF on the ``mem_clk`` root still takes the LVT memory tree out of its band (``clocks SS: FAIL``).

The release draw checked 49 of the die's 242 windows of the DRC deck with no violation, beside 28,920 markers in 14
rules that stock blocks break too (release 1.2: 29,018 in 14). 30 draws of other seeds on the release layout, six of
them chosen by probing this layout, checked the other 193 windows, all clean (run record "DRC windows of release
1.3").

New checks seen to fail
-----------------------

- The floorplan step's stop: ``tests/flow/test_floorplan_fit.py`` adds 600 flops to the synthesized netlist, which
  then needs 52.7% of the fixed core, and the step stops (``floorplan: FAIL, the netlist does not fit the fixed
  core``).
- The clock check's ``core_clk`` skew with the SRAM clock pins: ``tests/checks/test_clock_report.py`` plants an SRAM
  pin 95 ps ahead, and the layout of e6556a8 gave 96.0 ps, which the check now fails.
- The SRAM climb's setup guard: the tree step with ``SETUP_SLACK_MARGIN=1000`` on a copy of the release build stops
  with ``[ERROR FLW-0957] clock_tree: u_blender.u_ram.u_macro misses the setup margin with its clock 2 buffers up
  the tree``. The message counts the tree levels one too high (the SRAM was one buffer up).
- The power estimate, the hold correlation and the Vt recovery were each seen to fail on damaged inputs (their run
  records).
- Not seen to fail: ``flow/eco.tcl``'s stop on a hold endpoint that names no pin, and the routed repair's choice of
  delay cells, which the counts by pin above show instead.

What failed or went unchecked
-----------------------------

- Hold at FF is +4.1 ps, the routed repair's 5 ps less the difference to sign-off. ``make hold-correlation`` on this
  layout derives 5 ps and passes, but on a trial layout at e6556a8 it derived 6 ps against the same 5 ps, so the
  margin rests on a rule whose figure moves by a picosecond from layout to layout (run record "Hold correlation of
  release 1.2 and the routed repair margin", section Release 1.3's layouts).
- The DRC deck reads 49 of the die's 242 windows a draw, so the release draw left 193 unchecked. 30 further draws
  on the release layout checked all 242, with 0 violations (run record "DRC windows of release 1.3").
- The mutant draw of the release is the default one, which passes with no margin over all modules (26 of 30). The
  RTL is release 1.2's, so the ``--seed 1`` and ``--seed 2`` draws were not run again.
- A calibration-product flag without its valid is not caught and cannot be at the ports, so the planted fault is the
  weighted products' flag without its valid instead.
- Equivalence and the register proof compare with ``scan_en`` and ``scan_mode`` low. Scan is checked by the
  project's shift simulation, through all 16 chains of the routed netlist.
- Power counts no glitches, and the SRAMs stand at their specified 1.5 mW. The SRAMs are black boxes in DRC and LVS.
- The flops by drive strength come from the flow's power estimate, not from a sign-off report.
