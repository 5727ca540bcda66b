Scan-link hold
==============

The layout of commit e31e7ac carries 5,276 hold buffers, named ``hold*`` in the final DEF (4,003 BUFx2 and 1,273
BUFx4). The tree step's repair put in 3,941 of them, the global-route step 1,335 and the hold ECO none. Traced to the
pin that each one delays, 1,853 sit in front of scan inputs (SI), 1,786 in front of functional D pins and 1,637 in
front of SRAM inputs, most of those behind the inverter ahead of a write-data pin. This record deals with the scan
inputs. Every layout here was built by ``make final`` on the same placement with four threads on cores 0 to 3, and
the timing is the flow's own (``make timing-final``, extracted parasitics). Rebuilt from its placement with the old
scripts, the e31e7ac layout came out byte for byte the same, so the two columns below differ only by the chain
order. The tree order was built from commit 473d455 with the reorder alone (commits b836495 and 63d9ba9), ahead of
the lane ECO of the record "Receive lanes on the routed database".

Cause
-----

The tree step was stopped just before its repair, and shift mode was timed at FF on estimated wires, link by link. A
leaf is the clock net that drives a flop's CLK pin, and the chains span 593 of them. The 16 links from the
``scan_in`` pins are left out here.

=====================================  ==========================  ==========================
Shift hold at FF before repair         Placement order             Tree order
=====================================  ==========================  ==========================
Links inside one leaf                  6,890                       10,624
Links between leaves                   4,508 (40%)                 774 (6.8%)
Median slack, inside / between         23.5 / 18.5 ps              24.1 / 21.4 ps
Under the 15 ps margin, inside         49                          72
Under the 15 ps margin, between        1,102 (20 negative)         120 (2 negative)
Scan wire, sum of link distances       19.01 mm                    19.05 mm
=====================================  ==========================  ==========================

Three of the placement-order paths show where the slack goes. The effective skew is the capture clock's late arrival
less the launch clock's early arrival, less the pessimism taken back for the shared part of the two clock paths.

====================  ========================  =======================  ===========================
ps                    Inside one leaf (median)  Between leaves (median)  Between leaves (worst)
====================  ========================  =======================  ===========================
Launch leaf           ``clknet_0__012059_``     ``clknet_0__011967_``    ``clknet_leaf_71__012088_``
Capture leaf          the same                  ``clknet_0__011966_``    ``clknet_leaf_14__011973_``
Launch clock (early)  180.9                     180.4                    175.5
Capture clock (late)  243.0                     244.1                    240.7
Pessimism taken back  61.6                      53.7                     50.7
Effective skew        0.5                       10.0                     14.5
Uncertainty           8.0                       8.0                      8.0
Clock to QN           38.6 (RVT)                40.4 (RVT)               24.5 (SLVT)
QN to SI              0.1                       0.1                      0.0
SI hold time          7.0                       4.2                      8.2
Slack                 +23.3                     +18.3                    -6.1
====================  ========================  =======================  ===========================

Inside a leaf the clock path is shared down to the leaf buffer and the pessimism removal takes back all of the 5%
derate but half a picosecond. Between leaves the paths split below the root buffer, and the 50 to 110 ps that is not
shared carries 5% early on the launch side and 5% late on the capture side. That costs about 8 ps on a median link
before any mean skew, which reaches 12 ps either way. The placement's snake over bands of four rows changes leaf on
40% of its links, and one in four of those fell under the tree step's 15 ps margin. The worst links also launch from
SLVT flops, whose clock to QN at FF is 25 ps against 39 to 41 ps for RVT.

Fix
---

The stitch after placement still decides which flops make up each chain, so lengths and domains are as before (874
or 875 flops on each core chain, 258 on each mem_clk chain, 203 on each forwarded-clock chain). At the end of the
tree hook, ahead of the repair, each chain is ordered again: falling-edge flops first, then leaf by leaf, with the
flops of a leaf in nearest-neighbour order. The next leaf is the one with the flop closest to the last flop, where
each picosecond by which its clock arrives later than the current leaf's counts as 2 um of wire. The last flop is
never a synchronizer's first stage. The step writes ``scan_chains.tsv`` for the final order, and the placement's
record is kept as ``scan_chains.placed.tsv``. The shift simulation runs on the final netlist and first checks that
the record follows the netlist's scan links.

The 774 links between leaves are the least that this membership allows, since each chain visits each of its leaves
once. The skew weight was compared against plain distance (weight 0) at the tree step:

======================================  ========  ========
Tree step, reordered chains             Weight 0  Weight 2
======================================  ========  ========
Links between leaves under 15 ps        170       120
Hold buffers (on scan inputs)           3,223     3,157
                                        (430)     (386)
Scan wire, sum of link distances        18.35 mm  19.05 mm
======================================  ========  ========

Weight 2 was kept. No margin was changed. The repair keeps 15 ps and the ECO 10 ps, and the constraints are untouched.

Results
-------

==========================================  ====================  ====================
                                            e31e7ac layout        Tree order
==========================================  ====================  ====================
Hold buffers, tree step (failing ends)      3,941 (1,905)         3,157 (1,133)
Hold buffers, global-route step             1,335 (522)           778 (258)
Hold buffers, ECO                           0                     0
Hold buffers in the final DEF               5,276                 3,935
BUFx2 / BUFx4                               4,003 / 1,273         2,831 / 1,104
Of them on scan inputs                      1,853                 640
Standard cells                              58,140                56,692
Standard-cell area, no taps or SRAMs        9,000.3 um2           8,890.5 um2
Utilization                                 56.0%                 55.5%
Workload power (sign-off power check)       31.113 mW             31.108 mW
Flow setup WNS, func SS / shift SS          +33.6 / +2,647.3 ps   +36.5 / +2,677.7 ps
Flow hold WNS at FF, func / shift           +13.5 / +12.3 ps      +14.5 / +14.5 ps
Sign-off setup, func SS / shift SS          +39.5 / +1,761 ps     +45.3 / +1,795 ps
Sign-off hold at FF, both modes             +13.2 ps              +13.9 ps
Global-route edges over adjusted capacity   32 (35 tracks)        34 (37 tracks)
Router markers after detailed routing       0                     0
Signal wire                                 269,439 um            271,983 um
==========================================  ====================  ====================

The sign-off figures before are those of the whole sign-off at 4d556c4 on the same layout. After, the sign-off
command ran its power group and its slack group alone (36 of 36 slack items passed). The outline stays 212.76 x
106.38 um.

From the tree step's log, before and after::

  [INFO RSZ-0046] Found 1905 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3941 hold buffers.

  [INFO FLW-0933] scan_reorder: 16 chains, 774 of 11398 links between leaves
  [INFO RSZ-0046] Found 1133 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3157 hold buffers.

From ``make timing-final`` after the change::

  func   slow  core_clk  setup  worst     36.5 ps  TNS        0.0 ps   21530 ends,     0 failing
  func   fast  core_clk  hold   worst     14.5 ps  TNS        0.0 ps   21530 ends,     0 failing
  shift  slow  scan_clk  setup  worst   2677.7 ps  TNS        0.0 ps   23111 ends,     0 failing
  shift  fast  scan_clk  hold   worst     14.5 ps  TNS        0.0 ps   23111 ends,     0 failing

Where buffers stay
------------------

In the final DEF, 38 of the buffers in front of scan inputs stand at the heads of 11 chains. A head flop is timed
from its ``scan_in`` pin, whose minimum input delay is 0 ps from the clock's mean arrival, so a head on a leaf that
arrives later than the mean needs delay in front of it. That is the tester's budget, and buffers are the fix there.
Another 250 are on links between leaves, which lose the derate on their unshared clock path (10 to 15 ps in the
paths above) whatever the order. The remaining 358 are on links inside one leaf. At the tree step 203 such links
took a buffer, every one launched from an LVT or SLVT flop, while none of the 9,536 links inside a leaf that launch
from an RVT flop did. Setup repair chose those faster cells for their functional paths, and their clock to QN at FF
is about 15 ps shorter than RVT, so a buffer on such a link costs less than giving that setup back. The global-route
step added the other 155 on global-route parasitics, 111 of them behind RVT flops. The 1,637 buffers at the SRAM
inputs are functional and were left as they are.

Checks and what went unchecked
------------------------------

``make check-floorplan`` passed (0 problems, 16 chains) on the placed DEF, which is unchanged.
``make -f tools/sim.mk scan-shift`` passed on the final netlist (16 chains, 11,414 flops, 939 shift cycles), and
``python3 -m unittest discover -s tests/netlist`` passed its 9 tests, both on the final netlist and, as CI runs them,
on the placed one.

The whole sign-off was not run, so the new layout's DRC, LVS, IR drop, clocks and electrical checks were not judged
by the sign-off command. The floorplan check traces chains only through buffers, and repair threads some scan links
through a functional inverter and one of its own, so it cannot read the final DEF. The final order is held to the
chain rules by construction, by the record check and by the shift simulation. The equivalence check still proves the
placed netlist, and the routed netlist was not proved. Signal wire grew by 0.9%, which was not traced to its nets.
A trial of the tree step that ran the setup repair first, then the reorder, then the hold repair, put 258 buffers on
scan inputs against 386 but 3,129 hold buffers in all against 3,157, and it was not taken further. Starting each
chain on an early leaf could save some of the buffers at the heads, and was not tried.
