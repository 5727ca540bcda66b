Power estimate in the layout session
====================================

Release 1.3 lowers the standard-cell power of the slice by layout work alone: hold buffers, Vt and sizing.
A sign-off power run needs a final layout, so a change would cost a full flow before its power could be
seen. ``make power-estimate`` gives the power of one stage's database (placement, clock tree, global
route, routed or final) in a single session of the layout tool, under the workload's activity and with
the groups of the record "Power and area baseline of release 1.2". It takes 5 to 12 s. This record
calibrates it once on release 1.2's final layout (DEF sha256 50e81e0b3a92) against that baseline on the
streaming window, and then shows what it gives at the earlier stages of the same layout. The estimate's
figures are those of commit 5d8287f.

How the estimate works
----------------------

``flow/power_estimate.tcl`` reads the kit's SS libraries with the SRAM views that sign-off reads, the
stage's database and ``constraints/func.sdc``. Clocks are ideal at placement and propagated from the
clock tree on. The parasitics depend on the stage:

==========================  ===============  ========================================================
Stage (``ESTIMATE_STAGE``)  Database         Parasitics
==========================  ===============  ========================================================
``place``                   ``3_place.odb``  ``estimate_parasitics -placement``
``cts``                     ``4_cts.odb``    ``estimate_parasitics -placement``
``grt``                     ``5_1_grt.odb``  ``estimate_parasitics -global_routing``, which needs the
                                             global route stored in the database (checked)
``route``                   ``5_route.odb``  extracted first by ``flow/extract.tcl``, then read
``final``                   ``6_final.odb``  ``6_final.spef``
==========================  ===============  ========================================================

The activity is the sign-off's own ``activity/activity.tcl`` from a power run on release 1.2's final
layout. The file sets one figure (transitions a second and share of time high) per pin name and ends with
a loop that annotates every pin of that name. We read it in an interpreter of its own, where that loop
finds nothing, and annotate only the pins that still sit on the net they had in 1.2's final netlist.
Every pin of one net has the same figure there, so on each net the driver keeps its figure where a load
agrees with it, and loads that disagree are dropped. A repair buffer that the flow numbered anew onto
another net is caught this way. Cells that 1.2's netlist does not hold at all, such as new hold buffers
or new tree buffers, get no annotation and take what the timer propagates. The session prints the share
of pins annotated and fails under 90% (``ESTIMATE_MIN_ANNOTATED``), since release 1.2's own placed database
reaches 94.9%.

The groups are the baseline's: SRAMs with their specified 1.5 mW each as internal power, the clock network
traced from the clock ports through plain cells and clock gates, registers, combinational logic, hold
buffers (``hold*``) and the lane delay and branch cells. The flops' CLK-pin internal power is taken out of
the registers as the baseline does it: every CLK pin is set to no edges with its duty kept, and the flops'
power is computed again. The report also gives leakage by Vt, the hold buffers by the pin that they delay
(SRAM inputs, capture-bus inputs at ``u_capture_bus.stage1_*``, scan inputs, other D pins, others) and the
flops by drive strength.

Calibration on release 1.2's final layout
-----------------------------------------

The sign-off power group ran alone on the final DEF with the power window from ``stream_start_ns`` to
``stream_end_ns``::

  signoff run signoff/fde_slice.toml --only power --out build/signoff/power12w
  PASS  power        6 of 6 items passed, 392 s
          note: activity is counted from 5441.01 to 8908.01 ns of the run's 10127.2
  figures: power_mw=42.272

It annotated 100% of the 218,687 pins. The baseline then read that folder and the final DEF
(``CHECK_DEF`` is ``build/flow/final/fde_slice.def`` by default in ``mk/checks.mk``), and the estimate ran on
``6_final.odb`` with ``6_final.spef``, on two cores::

  make recovery-baseline BASELINE_RELEASE=1.2w BASELINE_SIGNOFF=build/signoff/power12w \
    CHECK_DEF=build/flow/final/fde_slice.def BASELINE_JOBS=2
  make power-estimate ESTIMATE_STAGE=final FLOW_CPUS=4-5 FLOW_THREADS=2
  power estimate: 218700 of 218700 pins annotated (100.0%), 0 not in the workload's netlist, 0 on a changed net
  power estimate: standard cells 26.176 mW, total 42.530 mW, 6 s, written to build/flow/power/final.txt

The baseline took 3 min 49 s, most of it in its hold sessions. Group by group, in mW on the streaming window:

============================  =========  ========  =========  ========  =======  ========  ==========
Group                         Switching  Baseline  Internal   Baseline  Leakage  Total     Baseline
                              estimate             estimate                      estimate  total
============================  =========  ========  =========  ========  =======  ========  ==========
SRAMs                         0.064      0.062     15.000     15.000    1.289    16.353    16.351
Clock network                 2.694      2.608     12.837     12.846    0.201    15.732    15.654
  tree buffers, inverters     2.601      2.516     2.498      2.503     0.168    5.267     5.188
  clock gates                 0.093      0.092     0.228      0.228     0.033    0.353     0.352
  flop clock pins             0          0         10.112     10.115    0        10.112    10.115
Registers                     1.612      1.544     0.866      0.866     0.198    2.676     2.608
Combinational logic           3.718      3.624     2.797      2.793     0.394    6.909     6.811
Hold buffers                  0.203      0.193     0.610      0.610     0.005    0.819     0.808
Lane delay and branch cells   0.009      0.009     0.027      0.027     0.004    0.041     0.040
Standard cells                8.236      7.977     17.138     17.142    0.803    26.176    25.921
Total                         8.300      8.039     32.138     32.142    2.092    42.530    42.272
============================  =========  ========  =========  ========  =======  ========  ==========

Leakage is equal in every group, so its baseline column is left out. The agreement of the totals:

============================  ==========
Group                         Estimate
                              against
                              baseline
============================  ==========
SRAMs                         +0.0%
Clock network                 +0.5%
  tree buffers, inverters     +1.5%
  clock gates                 +0.3%
  flop clock pins             -0.0%
Registers                     +2.6%
Combinational logic           +1.4%
Hold buffers                  +1.4%
Lane delay and branch cells   +2.5% (0.001 mW)
Standard cells                +1.0%
Total                         +0.6%
============================  ==========

Internal power agrees to 0.1% in every group and leakage exactly. The whole difference is switching
power, 3.2% high, and it comes from the parasitics. The sign-off extracts the layout again with
OpenROAD, whereas ``6_final.spef`` comes from the layout tool's own extraction. With the sign-off's
SPEF read instead (``ESTIMATE_SPEF=build/signoff/power12w/parasitics/SS.spef``), every figure of the table
agrees with the baseline to 0.001 mW, and the totals are 25.921 and 42.271 mW. The session therefore
computes the power as the power check does, and a final or routed estimate reads about 1% high on the
standard cells. The ``route`` stage, extracted in the session, gives exactly the ``final`` figures.

The other figures agree too. Leakage by Vt is 0.070, 0.101 and 0.632 mW (RVT, LVT, SLVT) in both, over
39,293, 10,141 and 6,963 cells, and the cell area is 8,920.7 um2 in both. The hold buffers by class:

==================================  ========  ========
Pin that the buffer delays          Estimate  Baseline
==================================  ========  ========
SRAM inputs                         1,499     1,499
Capture-bus inputs (``cap_in_*``)   1,066     1,066
Scan inputs (SI)                    651       648
Other D pins                        663       666
Other (``scan_out[12]``, ``[13]``)  7         7
==================================  ========  ========

Three buffers delay both a scan input and a D pin. The baseline counts such a buffer with the pin of least
hold slack at FF, which the estimate does not time, so it counts them with the scan input. The flops are
10,929 x1 (95.3%), 347 x2, 43 x3 and 152 x4, and their CLK pins take 9.540, 0.262, 0.040 and 0.270 mW.

Earlier stages of the same layout
---------------------------------

``make power-estimate ESTIMATE_STAGE=place`` (then ``cts``, ``grt`` and ``route``) on the databases of the
same build gives, as totals in mW, with the difference from the baseline:

============================  ===============  ===============  ===============  ===============  ========
Group                         place            cts              grt              final            Baseline
============================  ===============  ===============  ===============  ===============  ========
SRAMs                         16.362 (+0.1%)   16.362 (+0.1%)   16.360 (+0.1%)   16.353 (+0.0%)   16.351
Clock network                 11.931 (-24%)    15.860 (+1.3%)   15.854 (+1.3%)   15.732 (+0.5%)   15.654
  tree buffers, inverters     0.487            5.391 (+3.9%)    5.385 (+3.8%)    5.267 (+1.5%)    5.188
  clock gates                 1.320            0.357 (+1.4%)    0.359 (+2.0%)    0.353 (+0.3%)    0.352
  flop clock pins             10.124 (+0.1%)   10.112 (-0.0%)   10.110 (-0.0%)   10.112 (-0.0%)   10.115
Registers                     2.499 (-4.2%)    2.711 (+3.9%)    2.701 (+3.6%)    2.676 (+2.6%)    2.608
Combinational logic           7.074 (+3.9%)    6.931 (+1.8%)    6.991 (+2.6%)    6.909 (+1.4%)    6.811
Hold buffers                  0                0.718 (-11%)     0.820 (+1.5%)    0.819 (+1.4%)    0.808
Lane delay and branch cells   0                0.042 (+5%)      0.042 (+5%)      0.041 (+2.5%)    0.040
Standard cells                21.504 (-17%)    26.262 (+1.3%)   26.407 (+1.9%)   26.176 (+1.0%)   25.921
Annotated pins                94.9%            100%             100%             100%             100%
============================  ===============  ===============  ===============  ===============  ========

From the clock tree on, the estimate stays within 2% of the baseline on the standard cells and within 5%
in every group. At the tree it holds the 3,245 hold buffers of the tree step's repair, and from global
routing on all 3,886. The placed database has no tree, no hold buffers and no lane cells yet, and its
clocks are ideal, so the clock gates drive the flops' clock nets themselves. Its flops are 99.5% x1, and
225 of them are SLVT against 693 in the final layout, because the repair at the tree step sizes flops up
and swaps them to faster cells. The registers' leakage reads half the final figure there, and the group
4% low. The flops'
clock pins are right at every stage (within 0.1%), so flop sizing and gating can be judged from placement
on, while the tree, the hold buffers and the lanes need the tree step at least.

A change should be judged against release 1.2's figure of the same stage in this table, not against the
baseline, so that the stage's own offset drops out. At 94.9%, the placed database leaves 10,609 pins to
the timer. Of those, 1,300 belong to cells that the final netlist no longer holds, 8,378 are scan inputs,
which the tree step stitches again in tree order, 435 are ``SE`` pins on a ``scan_en`` net that differs in
the final netlist, and the rest sit on nets that later repair buffers changed.

Checks
------

The session fails with a non-zero exit and one line on each bad input that we tried, and make then stops
with Error 1. Each was seen with ``make power-estimate ESTIMATE_STAGE=grt FLOW_CPUS=4-5 FLOW_THREADS=2`` and
one more setting, in this order:

1. ``ESTIMATE_ACTIVITY`` set to a file of two pin names that the design lacks,
2. ``ESTIMATE_SIGNOFF=build/signoff/power13``, a folder that does not exist,
3. ``ESTIMATE_ACTIVITY`` set to the first 5 MB of the activity file, cut inside a line,
4. ``ESTIMATE_ACTIVITY`` set to its first 100,000 lines,
5. ``ESTIMATE_DB`` set to the tree step's database, which holds no global route.

::

  power estimate: FAIL, build/bad/foreign_activity.tcl names no pin of .../5_1_grt.odb
  power estimate: FAIL, missing input build/signoff/power13/activity/activity.tcl
  power estimate: FAIL, build/bad/cut_activity.tcl: missing close-brace
  power estimate: FAIL, only 45.4% of the pins annotated, under 90%
  power estimate: FAIL, build/flow/orfs/results/asap7/fde_slice/base/4_cts.odb holds no global route

The annotation of renamed cells was tried on copies of ``5_1_grt.odb`` whose cells had been renamed in a
session, each against the unchanged database (26.407 mW on the standard cells). With all 3,886 hold
buffers, or all 746 tree buffers, renamed to names that 1.2's netlist lacks, 96.4% and 99.3% of the pins
were annotated, and the estimate stayed at 26.407 mW, because the timer carries a figure through a
buffer unchanged. With the names of 200 hold buffers and 200 tree buffers crossed, 811 pins on changed
nets were dropped and the estimate read 26.597 mW (+0.7%). Annotating every pin of a known name, as the
activity file's own loop does, gave 25.474 mW (-3.5%) on that copy.

What the estimate leaves out
----------------------------

It gives one corner (SS) and one mode (func), as the power check does. The activity comes from 1.2's final
netlist in a run without cell delays, so glitch power is left out, and a layout whose logic the repair
has restructured takes the timer's propagated figures on the new cells. The comparison of figures cannot
tell apart two nets that have the same figure. Every net behind one clock gate carries the gate's figure,
and every ungated ``core_clk`` net 2 GHz of transitions at a duty of 0.5. In the crossed test above, 45
pins of hold buffers that carried tree-buffer names kept a gated clock's figure this way, because the
next buffer of their chain had the name of a buffer on the same gated clock. The hold buffers are classed
by the pin that they delay, without hold timing, so the estimate gives no slack and no "met without"
column. The SRAM power is the specified figure. Before the final layout the parasitics are
estimates, so the figures of each stage carry the offsets of the table above. The estimate has not yet
been tried on a layout of release 1.3.
