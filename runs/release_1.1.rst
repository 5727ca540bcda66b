Release 1.1
===========

Release 1.1 is commit 6cdca9a. ``make signoff SIGNOFF_CPUS=8 SIGNOFF_FLAGS=--release`` was run on a fresh clone of
it with an empty build folder. The run built release 1.0 from its unchanged sources, then the ECO on its routed
database, the hand-off views of both releases, both sign-off runs and every own check on each layout. It took
144 minutes on eight cores, beside DRC draws on other cores. Excerpts are in ``release_1.1.txt``::

  SIGNOFF PASS fde_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS fde_slice_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.0's final DEF came out byte for byte as released (sha256 093ba973ad43...), so release 1.0 still builds
from this checkout, and its own configuration passed on it in the same run with the figures of its release. The
ECO's final DEF has sha256 ded218cb1acd..., as in the ECO's own runs. With ``--release`` nothing may be pending.

The summary that ``make signoff`` printed at the end lists every own check of both layouts: cells, floorplan, scan
shift, X check, clocks at SS and FF, lanes, abstract and timing models, and for release 1.1 also the check that its
abstract equals release 1.0's.

Release 1.0 against release 1.1
-------------------------------

Slack in ps from the sign-off command, worst over all clocks and paths of the mode:

======================  ==========  ==========  ==========  ==========
Figure                  1.0 SS      1.0 FF      1.1 SS      1.1 FF
======================  ==========  ==========  ==========  ==========
setup, func             +45.3       +228.0      +45.4       +228.0
hold, func              +34.1       +13.9       +31.1       +11.1
setup, shift            +1,794.6    +1,900.8    +1,794.6    +1,900.8
hold, shift             +34.1       +13.9       +31.1       +11.1
output setup, shift     +1,763.5    +1,889.3    +1,753.8    +1,885.2
output hold, func       +101.0      +46.4       +101.0      +46.6
======================  ==========  ==========  ==========  ==========

Setup at SS moves by 0.1 ps. Hold drops by 2.8 ps at FF and 3.0 ps at SS: the worst hold paths are now scan inputs
of new flops, ``u_ifft.clip_flag[9].clip`` at FF and ``u_regport.u_clip_status.block_count[14]`` at SS, above the
ECO's 10 ps margin. Output setup in shift loses 9.7 ps at SS on ``reg_ack``.

=========================================  ==================  ==================
Figure                                     Release 1.0         Release 1.1
=========================================  ==================  ==================
Cells from synthesis (sign-off count)      48,673              48,924
Registers                                  11,414              11,471
Placed standard cells                      56,692              57,459
Cell area (sign-off, no taps or SRAMs)     8,890.5 um2         8,972.6 um2
Utilization                                55.5%               55.9%
SLVT share (cell check)                    12.4%               12.5%
Workload power at SS                       31.11 mW            31.20 mW
Of it in the SRAMs                         16.31 mW            16.31 mW
Static IR drop, VSS / VDD                  1.74% / 1.51%       1.74% / 1.51%
Signal wire                                271,984 um          280,558 um
core_clk insertion, latest register        228.7 ps            228.9 ps
core_clk at the SRAM pins / skew           245.0 / 23.7 ps     245.5 / 23.7 ps
mem_clk insertion / skew                   292.2 to 299.2 /    292.2 to 299.2 /
                                           7.0 ps              7.0 ps
rxa / rxb insertion                        130.1 / 123.8 ps    130.1 / 123.8 ps
out_* registers from the mean, SS / FF     7.8 / 5.3 ps        7.2 / 5.0 ps
Capture bus from the mean, SS / FF         3.9 / 3.2 ps        3.9 / 3.2 ps
Lanes, data minus clock, SS                -11.3 to +17.2 ps   -11.3 to +17.2 ps
Lanes, data minus clock, FF                -7.1 to +1.7 ps     -7.1 to +1.7 ps
Scan chains / flops / shift cycles         16 / 11,414 / 939   16 / 11,471 / 957
Timing models, largest difference          1.5 ps              1.5 ps
=========================================  ==================  ==================

Both columns come from this run. Release 1.0's views were written again with the hold fixes of the run record
"Hand-off views and their checks", and its largest model difference fell from 1.8 to 1.5 ps (setup of the rxb
lanes at SS in both releases). The receive lanes are
untouched by the ECO, and the two per-lane reports, ``lanes_ec576a1.txt`` and ``lanes_dd58a86.txt``, agree line for
line. The band spread is at most 1.9 ps.

The ECO against release 1.0
---------------------------

The ``[frozen]`` check of ``fde_slice_eco1`` held the ECO's layout to release 1.0's final DEF and passed 7 of 7:
ports, pins, pin order and outline are kept, no released cell moved or changed size, and placement and clock tree
changed only where the except list allows it, for the 262 removed gates of release 1.0's angle multiplier and the
57 new flops on clock leaves. Its figures and the goals that bound them, set from the trial runs plus 10% (run
record "Saturation-status ECO on the routed 1.0 database"):

=================  ============  ======
Figure             This run      Bound
=================  ============  ======
cells_added        1,029         1,132
cells_removed      262           289
cells_resized      0             none
cells_moved        0             none
nets_rerouted      2,090         2,299
=================  ============  ======

Mutants, faults and DRC
-----------------------

The ECO configuration's default mutant draw caught 26 of 30 over all modules (86.7%, bar 85%) and 15 of 20 in
control logic (75.0%, bar 70%). Mutant 2 is caught by the ``near_limit`` case and mutant 99 by ``flush_tag``; the
nine survivors left are release 1.0's, each shown to change nothing at the ports (run records "Surviving mutants"
and "Surviving mutants of release 1.1"). The seed 1 draw passed before the release, and the seed 2 draw fails at 22
of 30 with eight survivors that change nothing at the ports.

Coverage of the patched RTL was 99.5% of lines (1,200 of 1,206) and 99.0% of branches (519 of 524). The register
proof left 929 of 35,674 compare points to 20,000 random cycles, and ``equiv`` proved every register against the
patched netlist. The four faults of the ECO configuration were caught::

  counts_take_flush_blocks     caught by bench:run/test=reset_rx
  ifft_flag_without_valid      caught by bench:run/test=fullscale: STATUS 0x00000287 in an idle gap after a kept
                               sample at the limit
  discarded_positions_counted  caught by bench:run/test=reset_rx
  changed_abstract             make check-lef printed "lef: FAIL, release 1.1's abstract differs from release 1.0's"

Release 1.0's configuration caught its nine faults as in its own release run.

The DRC deck of the sign-off command reads 49 of the die's 242 windows (22 x 11 of 9.67 um) in a draw, and the
seed alone picks them. To see which windows a seed picks, ``signoff run ... --only drc --seed N`` was started for
seeds 1 to 80 on the release 1.0 layout, and the window layouts that the command cuts before the deck runs were
read, each window placed by its active-layer shapes (``scripts/drc_windows.py``). On the 1.1 layout the windows of a
seed matched those sets to 48 or 49 of 49, the difference being a window placed by a cell at its edge. The seeds
were then run in full on the 1.1 layout in the order that adds the most new windows, as cores allowed beside the
release run::

  draw      violations  stock markers
  default   0           29,125   (the release run)
  seed 1    0           29,567
  seed 6    0           30,192
  seed 7    0           30,322
  seed 13   0           28,129
  seed 16   0           28,676
  seed 21   0           28,211
  seed 23   0           28,088
  seed 34   0           30,104
  seed 36   0           28,536
  seed 43   0           28,306
  seed 45   0           29,642
  seed 80   0           28,799

``python3 scripts/drc_windows.py`` over the release run's draw and the seed draws that kept their window layouts
(6, 7, 13, 16, 21, 23, 34, 36, 43, 45 and 80) counts 210 of 242 windows. Seed 1's layouts were deleted after its
run, and the places read from them before that add 2, so 212 windows of the 1.1 layout were checked, all clean. Of
the 30 not reached, 15 are picked by some seed between 1 and 80 (seeds 35, 50, 57, 58, 59, 62, 70 and 74 among
them), and those draws were not run for time. The other 15 are picked by no seed from 1 to 80: (4,8), (4,10), (7,10), (12,7), (12,9), (13,7), (14,7),
(14,8), (14,9), (14,10), (16,10), (18,8), (20,8), (20,9) and (20,10), counted in columns and rows from the south-west.
Each lies 44 to 100% under the SRAM row, whose macros are black boxes in DRC. Whether the command leaves such
windows out of its draw, or the placement of windows by their shapes moves a partly covered one onto its neighbour,
was not settled. The earlier count of "at least 186" windows on the release 1.0 layout (run record "Review draws")
used a 10 um grid, which places some windows in the wrong cell.

What failed or went unchecked
-----------------------------

- The DRC deck checked 212 of the 1.1 layout's 242 windows, not all: 15 need further seeds, and 15 are picked by no
  seed from 1 to 80 (above). 29,125 markers in 13 rules that stock blocks break as well were not judged. The SRAMs
  are black boxes in DRC and LVS, and their power rests on their views.
- The register proof left 929 compare points to random cycles.
- The mutant draw of the release is the default one. The seed 2 draw fails its bar with survivors that no test can
  catch.
- A calibration-product flag without its valid is not caught by the bench, because in the idle gaps of
  ``test=fullscale`` the held products never sit at the limit. Counting flush blocks as well as record blocks cannot
  show at the ports, because flush blocks carry zeros, so the planted fault counts flush blocks in place of record
  blocks.
- ``near_limit`` reaches 8 of the 20 one-bit-off patterns of the new limit compares, and stuck bits 0 to 5 are
  reached by no case.
- The ECO leaves 16 released setup endpoints a few ps under their release 1.0 slack, the worst at +40.0 ps in the
  flow's timing, and ``u_pilot_tracker.u_fit.estimate_slope[12]`` 12.8 ps under it through coupling; the sign-off
  worst stays +45.4 ps.
- Equivalence and the register proof compare with ``scan_en`` and ``scan_mode`` low. Scan is checked by the project's
  own shift simulation, through all 16 chains of the ECO's routed netlist.
- The top-level bench does not reach the 0xFFFF stops of the counts; the unit bench of the clip status does, in
  CI (``make eco1-units``).
