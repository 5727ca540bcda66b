Release 1.0
===========

Release 1.0 is commit ec576a1. ``make signoff SIGNOFF_CPUS=8 SIGNOFF_FLAGS=--release`` was run on a
fresh clone of it with an empty build folder, then ``make handoff``, ``make lane-record``, ``make
integration-tables`` and ``make picture`` on the same build. The flow ran from synthesis to GDS at four threads, and
its final DEF came out identical to the one built at b584f9a (sha256 093ba973ad43...), whose run wrote the recorded
figures. The sign-off command took 29 minutes beside a CI run on the other cores. Excerpts are in
``release_1.0.txt``, and the per-lane report of this layout is ``lanes_ec576a1.txt``::

  PASS  faults       9 of 9 items passed, 274 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fde_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With ``--release`` nothing may be pending, and the release-only faults run as well (there are none). The three goals
passed: die area 22,633 um2 (at most 22,640), 719.93 MS/s output and 748.88 MS/s capacity. Every own check passed:
cells, floorplan, scan shift (16 chains, 11,414 flops), X check, clocks at SS and FF, lanes at SS and FF, the
abstract (0 misses) and the timing models (80 of 80 rows within 2 ps). ``make handoff`` found every view built.

CI (``.ci/run``) on a fresh clone of ec576a1 with an empty HOME gave 15 passed, 0 failed, in 1,258 s of steps.

Closure since the sign-off at 4d556c4
-------------------------------------

The layout of e31e7ac, signed off at 4d556c4, and the release layout differ by the chain order along the clock
tree (run record "Scan-link hold") and the lane re-centring in the ECO step (run record "Receive lanes on the
routed database"). Slack in ps from the sign-off command, worst over all clocks and paths of the mode:

======================  ============  ============  ============  ============
Figure                  4d556c4 SS    4d556c4 FF    Release SS    Release FF
======================  ============  ============  ============  ============
setup, func             +39.5         +226.0        +45.3         +228.0
hold, func              +33.3         +13.2         +34.1         +13.9
setup, shift            +1,782.4      +1,893.3      +1,794.6      +1,900.8
hold, shift             +33.3         +13.2         +34.1         +13.9
output setup, shift     +1,761.1      +1,888.5      +1,763.5      +1,889.3
======================  ============  ============  ============  ============

=========================================  ==================  ==================
Figure                                     4d556c4             Release
=========================================  ==================  ==================
Hold buffers in the final DEF              5,276               3,935
Of them on scan inputs                     1,853               640
Placed standard cells                      58,140              56,692
Cell area (sign-off, no taps or SRAMs)     9,000.3 um2         8,890.5 um2
Utilization                                56.0%               55.5%
Workload power at SS                       31.11 mW            31.11 mW
Signal wire                                269,439 um          271,984 um
=========================================  ==================  ==================

The hold buffers that remain sit mostly at SRAM inputs and functional D pins, and the scan ones at chain heads and
on links between clock leaves (run record "Scan-link hold"). Power barely moves, because the buffers removed sit
on scan links, which do not toggle in the workload.

Receive lanes, data minus clock at the capture flops in ps (``make lane-report``). Each band's centre is the mean
of its rise and fall centres, and the range covers all 18 capture flops:

======  ======  =======================  ===========  =======================  ===========
Band    Corner  4d556c4 range            centre       Release range            centre
======  ======  =======================  ===========  =======================  ===========
rxa     SS      -4.1 to +22.4            +9.1         -9.7 to +17.2            +3.8
rxa     FF      -3.3 to +4.0             +0.3         -5.7 to +1.7             -2.0
rxb     SS      -14.6 to +11.3           -1.6         -11.3 to +15.3           +2.1
rxb     FF      -8.2 to -0.8             -4.5         -7.1 to +0.4             -3.4
======  ======  =======================  ===========  =======================  ===========

The rise and fall flops of a band see clocks about 13 ps apart, so their centres cannot both be 0. The ECO step
puts the band's centre, the mean of the two, nearest 0 at the worse corner, and it uses Vt swaps only. rxb stays
3.4 ps early at FF, because a slower Vt moves SS two to three times as far as FF. The band spread is at most
1.1 ps.

What the run did not cover
--------------------------

- The register proof left 923 of 35,503 compare points, mostly products, to 20,000 random cycles.
- The DRC deck ran on 49 of the die's 242 windows, and 28,368 markers in 13 rules that stock blocks break as well
  were not judged. Twelve more draws on the same layout brought the windows checked to at least 186, all clean
  (run record "Review draws"). The SRAMs are black boxes in DRC and LVS, and their power rests on their views.
- The mutant draw is the default one: 86.7% over all modules and 70.0% in control logic, exactly at that bar.
- Equivalence and the register proof compare with ``scan_en`` and ``scan_mode`` low. Scan is checked by the project's
  own shift simulation, on the routed netlist.
