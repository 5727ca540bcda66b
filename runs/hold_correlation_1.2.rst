Hold correlation of release 1.2 and the routed repair margin
============================================================

In release 1.3 hold is repaired once, on the routed design. ``flow/eco.tcl`` reads the flow's routed hold timing
(``build/flow/eco/*.hold.ends``, written by ``flow/timing_report.tcl`` on the flow's own extraction
``routed.spef``) and buffers every pin whose slack is under ``ECO_HOLD_MARGIN`` in ``flow/config.mk``, 10 ps
today. The margin must cover the amount by which sign-off reads a pin's hold as worse than the flow does. We
measured that amount at every hold endpoint, in both modes at FF and SS, on release 1.2's layout (final DEF sha256
``50e81e0b3a92...``), and derived the margin from it.

What was run
------------

The flow's side is release 1.2's own ``build/flow/eco`` folder. Its hold ECO added no buffer (``eco: every hold
check of the routed design meets the margin of 10 ps``), so the final layout differs from the timed one only by its
fill cells. ``make final`` was not run. ``make -n final`` shows that the floorplan would be rebuilt, because
commits 3abd98b and 2b6a531 changed ``flow/config.mk`` and ``flow/floorplan.py`` after this layout was built, and
the DEF's checksum was checked instead. ``make -n sram-views`` showed only its stamp, so the SRAM views were
current.

Everything ran on cores 12 to 14, at commit 110a823::

  taskset -c 12-14 signoff run signoff/fde_slice.toml --only slack --out build/signoff/slack12 -j 3
    PASS  slack        36 of 36 items passed, 229 s
    figures: period_ns=1 setup_slack_ns=0.046605 hold_slack_ns=0.013883
  taskset -c 12-14 make hold-parts-timer        # hold-correlation, hold-parts and the timer, 165 s

Sign-off's timing folder gives every endpoint. For each mode and corner, ``timing/MODE/CORNER/sta.tsv`` holds one
``slack min`` row per endpoint with its check (hold or output hold), and the folder's ``hold.rpt`` only the five
worst paths of each clock. We therefore used sign-off's own slacks and ran no timing of our own for the
correlation. ``scripts/hold_correlation.py`` checks that the least slack in each ``sta.tsv`` equals the one that
``report.json`` gives for that mode and corner (hold and output hold). As a second check, ``make hold-parts`` times
func at FF in a session of our own (``scripts/hold_paths.tcl``) on the final DEF with sign-off's FF parasitics, and
it gives sign-off's slack at all 23,754 endpoints within 0.01 ps.

Pairs and spread
----------------

Every endpoint was paired by its pin name, none was left on one side only.

==============  ======  ========  ======  ===========  ===============
Mode, corner    Flow    Sign-off  Paired  Worst, flow  Worst, sign-off
==============  ======  ========  ======  ===========  ===============
func FF         23,754  23,754    23,754  14.03        13.88
func SS         23,754  23,754    23,754  34.91        34.64
shift FF        23,225  23,225    23,225  14.58        13.88
shift SS        23,225  23,225    23,225  34.91        34.64
==============  ======  ========  ======  ===========  ===============

The difference is the flow's slack less sign-off's, in ps, so a positive one means that sign-off is the more
pessimistic.

===============  ======  =====  ====  ======  ======  ====  ====  =====  ======  =====
Every endpoint   Ends    Mean   Std   p0.1    p1      p50   p99   p99.9  Min     Max
===============  ======  =====  ====  ======  ======  ====  ====  =====  ======  =====
func FF          23,754  0.20   1.80  -16.34  -8.91   0.43  2.64  9.22   -21.66  16.45
func SS          23,754  0.64   3.40  -28.08  -15.26  1.00  5.60  19.88  -48.11  33.77
shift FF         23,225  0.29   2.12  -35.22  -6.58   0.44  2.66  9.27   -55.43  16.45
shift SS         23,225  0.82   3.38  -48.98  -11.13  1.03  5.62  19.89  -69.96  33.77
===============  ======  =====  ====  ======  ======  ====  ====  =====  ======  =====

===============  ======  =====  ====  ======  ======  ====  ====  =====  ======  =====
Under 30 ps      Ends    Mean   Std   p0.1    p1      p50   p99   p99.9  Min     Max
===============  ======  =====  ====  ======  ======  ====  ====  =====  ======  =====
func FF          12,958  0.40   0.47  -3.37   -1.61   0.39  1.39  1.99   -7.19   2.70
shift FF         12,755  0.43   0.41  -4.77   -0.32   0.39  1.39  2.00   -7.19   2.70
===============  ======  =====  ====  ======  ======  ====  ====  =====  ======  =====

No endpoint has less than 34.9 ps at SS in the flow, so the set under 30 ps is empty there. FF binds. Sign-off
gives less slack at SS than at FF only at 209 endpoints in func and 191 in shift, all of them D pins that capture
SRAM read data and hold more than 160 ps. The wide tails come from endpoints with a lot of slack. Under 30 ps
the flow is never more than 2.70 ps better than sign-off, and at SS under 50 ps never more than 2.67 ps.

By class of endpoint
--------------------

At FF in func (shift gives nearly the same figures for the classes that it times):

==================  ======  =====  ====  ======  =====  =========  ==========  =========
Class               Ends    Mean   Std   Min     Max    Under 30   Mean there  Max there
==================  ======  =====  ====  ======  =====  =========  ==========  =========
SRAM inputs         466     1.33   1.03  -7.66   3.07   38         0.34        2.28
cap_in stage-1 D    257     -1.57  0.33  -2.34   -0.13  207        -1.61       -0.57
Scan inputs (SI)    11,455  0.49   0.48  -21.66  7.08   8,987      0.45        2.04
Other D pins        11,137  0.11   2.05  -21.20  16.45  3,726      0.38        2.70
Output ports        271     -9.14  1.21  -14.52  -7.69  0
Other pins          168     0.85   0.87  -3.55   3.97   0
==================  ======  =====  ====  ======  =====  =========  ==========  =========

Other pins are the clock gates' enables. Among the pins that a repair touches, the classes differ by about 2 ps at
most, and the stage-1 capture flops are the only class that reads better at sign-off than in the flow. Over all
their pins the SRAM inputs read about 1 ps worse at sign-off than the flops' pins do, though not the 38 under 30
ps.

Where the difference comes from
-------------------------------

``make hold-parts`` times func at FF twice in OpenROAD's timer, once with the flow's parasitics and once with
sign-off's, and splits each endpoint's path. ``make hold-parts-timer`` times the flow's parasitics again in the
flow's timer, which gives the flow's own slack at every endpoint within 0.01 ps. The two add up to the difference
above. The tables give means in ps, the first side less the second, for the endpoints under 30 ps (all of them
for the output ports), with the largest slack difference beside the mean.

==================  =====  ====  ======  ====  =======  ====
Parasitics          Slack  Max   Launch  Data  Capture  CRPR
==================  =====  ====  ======  ====  =======  ====
SRAM inputs         1.06   2.29  -0.74   0.88  -1.07    0.15
cap_in stage-1 D    0.39   1.42  -4.03   0.52  -4.07    0
Scan inputs (SI)    0.45   2.05  -0.53   0.45  -0.66    0.12
Other D pins        0.42   2.69  -0.40   0.54  -0.48    0.10
Output ports        -0.60  1.22  -5.41   0.95  -3.85    0
==================  =====  ====  ======  ====  =======  ====

The flow extracts in the layout tool without via resistance, since the kit's LEF gives none. Sign-off extracts
again in OpenROAD with a resistance for each cut layer, and its SPEF holds 40.8 pF of wire capacitance against the
flow's 45.2 pF. With sign-off's parasitics the data paths are about 0.5 ps faster, and the clocks about 0.6 ps
later at both ends of a path, which mostly cancels. The flow therefore reads hold some 0.4 ps better. The SRAM
inputs have longer data wires and a later clock pin, hence their extra picosecond. The ``cap_in`` pins and the
output ports count from the register that the port budgets take as reference, so their launch and capture parts
move together and leave little in the slack.

==================  =====  =====  =====  =======  ======
Timer               Slack  Max    Data   Capture  CRPR
==================  =====  =====  =====  =======  ======
SRAM inputs         -0.72  0.06   -0.72  2.50     -2.52
cap_in stage-1 D    -2.00  -1.97  0      2.07     0
Scan inputs (SI)    0.00   0.10   0      2.47     -2.47
Other D pins        -0.04  0.08   -0.02  2.51     -2.51
Output ports        -8.54  -8.18  0      26.03    -17.46
==================  =====  =====  =====  =======  ======

On the same parasitics the flow's timer puts a register's capture clock 2.5 ps later and takes back 2.5 ps more
pessimism, which cancels. On paths from and to the ports it does not cancel, and the flow reads the ``cap_in`` pins
2.0 ps and the output ports 8.5 ps worse than sign-off does. On 1,666 further endpoints, mostly D pins in the FFTs,
the blender and the pilot tracker, the flow's timer reads more than 0.5 ps less, at 1,436 of them because it finds
a data path shorter by up to 22 ps. Under 30 ps the timer never makes the flow better than sign-off by more than
0.10 ps. We have not traced why the two timers split the
capture clock differently.

The margin
----------

A pin that the repair leaves at a flow slack of M has M less its difference at sign-off, so M must cover the
largest difference among the pins that the repair leaves near it. Among the 12,958 endpoints under 30 ps at FF
that is 2.70 ps (``u_blender.u_weighted_delay.stage[4].held[19]$_DFF_P_/D``, 29.58 ps in the flow and 26.88 ps
at sign-off). We add two standard deviations of those differences (2 x 0.47 ps) to allow for the tail of a new
layout's sample. That gives 3.64 ps, rounded up to **4 ps**.

==============================  =============  ==============
ECO_HOLD_MARGIN                 Today          Derived
==============================  =============  ==============
Margin                          10 ps          4 ps
Measured difference covered     not measured   2.70 ps
Allowance                                      0.94 ps
Sign-off slack left at M        7.3 ps         1.3 ps
==============================  =============  ==============

``make hold-correlation`` prints this derivation and fails when ``ECO_HOLD_MARGIN`` in ``flow/config.mk`` is
smaller than the derived figure. The margin in ``flow/config.mk`` was left at 10 ps, since the change belongs to
release 1.3's flow.

Release 1.3 moves the SRAM clock pins higher in the ``core_clk`` tree and puts HB2 to HB4 delay cells on the
``cap_in`` paths. Neither should move its class past the margin. The largest difference at any SRAM pin, whatever
its slack, is 3.07 ps, and a shorter capture clock path can only shrink the clock part of it. The ``cap_in`` pins
read 2 ps better at sign-off because of the timer's part, which sits on the clock side and does not depend on the
data path, and their data part is 0.5 ps today with four or five BUFx2 on each pin. The D pins that capture SRAM
read data will lose hold slack when the SRAM clock is advanced, but they hold more than 160 ps today with
differences of -1.6 to +0.5 ps.

Release 1.3's layouts
---------------------

The same target was run on three layouts of release 1.3, with the flow's timing of the final database
(``CORRELATION_FLOW=build/flow/timing/final``, one mode and corner a session on the flow's own extraction of the
final layout, so that the repair's buffers are on both sides) and a sign-off slack run on each:

=====================================  =========  =========  ===========  ==========  =======  ===========
Layout                                 Margin     Ends       Largest      Std under   Derived  Sign-off
                                       in flow    under 30   difference   30 ps                worst hold
=====================================  =========  =========  ===========  ==========  =======  ===========
release 1.2                            10 ps      12,958     2.70 ps      0.47 ps     4 ps     +13.9 ps
release 1.3 trial, 4 ps margin         4 ps       13,135     2.72 ps      0.65 ps     5 ps     +3.5 ps
release 1.3 trial at e6556a8           5 ps       13,080     3.74 ps      0.70 ps     6 ps     +5.1 ps
release 1.3 as released (e453799)      5 ps       13,300     2.99 ps      0.77 ps     5 ps     +4.1 ps
=====================================  =========  =========  ===========  ==========  =======  ===========

The trial with 4 ps failed the target (``derived margin 5 ps over the flow's 4 ps``), and the margin went to 5 ps.
The next trial failed it again (``derived margin 6 ps over the flow's 5 ps``), with its largest difference at
``u_ifft.group[3].u_bf2i.ram_line.u_line.u_ram.u_macro/wdata_in[43]``, 29.7 ps in the flow and 25.9 ps at sign-off.
The margin stayed at 5 ps, because each rise makes a new layout whose sample can move the figure again, and on the
released layout the target passes (``hold correlation: PASS, 93958 pairs in 4 mode and corner sets, margin 5 ps``).
On every 1.3 layout the largest differences lie at SRAM inputs with 20 ps or more of slack, and they are smaller
nearer the margin (func at FF, flow minus sign-off):

==================  ======================  ======================
Flow slack under    e6556a8: ends, largest  e453799: ends, largest
==================  ======================  ======================
10 ps               112, 1.55 ps            191, 1.97 ps
15 ps               450, 1.79 ps            625, 2.48 ps
20 ps               1,382, 2.59 ps          1,418, 2.64 ps
30 ps               13,080, 3.74 ps         13,300, 2.99 ps
==================  ======================  ======================

Failures seen
-------------

The correlation script was run on damaged copies of its inputs, in a scratch folder:

- one line of ``func.fast.core_clk.hold.ends`` with ``(MET)`` changed to ``MET``:
  ``hold correlation: FAIL, .../func.fast.core_clk.hold.ends:5000: unparsed line: ...``, exit 1
- the ``shift.slow.*.hold.ends`` file removed: ``FAIL, ...: no shift.slow.*.hold.ends``, exit 1
- a sign-off folder that does not exist: ``FAIL, build/signoff/nothing/report.json: missing``, exit 1
- every flow pin name prefixed, so that 14 of 23,754 pins pair: ``FAIL, no endpoint under 30 ps, so no margin
  follows; func FF: 47480 unpaired endpoints, at most 0 allowed; ...``, exit 1
- ``--margin 3``: ``FAIL, derived margin 4 ps over the flow's 3 ps``, exit 1

The same faults, and a sign-off folder whose ``report.json`` disagrees with its ``sta.tsv``, are planted in small
made-up inputs by ``tests/checks/test_hold_correlation.py``, which CI runs with the other check scripts' tests.

``scripts/hold_parts.py`` failed on a path report cut off after 20 MB (``FAIL, .../cut.rpt: the last path has
no slack``) and when told that the flow's parasitics must give sign-off's slack (``FAIL, first differs from
signoff_ps by up to 16.486 ps``), both with exit 1. Its first run stopped on a capture pin line without a delay
column (``unparsed line``), which was then added to its patterns.

What was not checked
--------------------

- The split into parasitics and timer was taken on func at FF only. Shift and SS rest on the correlation alone.
- Sign-off also times TT (worst hold 21.9 ps in func), which the flow does not, so TT was not compared.
- The set under 30 ps decides the margin. Taken to 50 ps it would reach 5.08 ps, at one scan input of a stage-1
  capture flop (``u_capture_bus.stage1_data[38]``) that holds 47.3 ps in the flow. The differences grow with
  slack, because longer paths carry more wire.
- The margin covers the flow's reading against sign-off's only. ``flow/eco.tcl`` counts 8 ps for each BUFx2 it
  adds and routes the touched nets after its timing, and whether each buffer gives that much at FF on the routed
  layout is not part of this measurement.
- The derivation rule takes the largest difference under 30 ps, which moves from layout to layout. On one trial of
  release 1.3 it gave 6 ps against the flow's 5 ps, and on the released layout 5 ps (section Release 1.3's layouts).
