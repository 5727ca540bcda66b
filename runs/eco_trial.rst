Saturation-status ECO on the routed 1.0 database
================================================

Release 1.1 is made as an ECO on release 1.0's routed database. The stage copies the fan-in cones of the 57 new
registers from the synthesized netlist of the patched sources, adds one AND-OR stage at the D pins of
``u_regport.reg_rdata[31:0]``, places the new cells with every released cell locked, puts the new flops on
``core_clk`` leaves and into the scan chains, repairs timing and routes the touched nets. The angle stage's product
register takes its whole multiplier from the new netlist as well (see below). The figures below come from ``make
eco1-layout FLOW_CPUS=4-7 FLOW_THREADS=4`` at commit a4ec9ca, on the ECO netlist with sha256 ``fbc776de1403``
(48,934 cells), followed by the shift simulation and the sign-off runs below. The stage takes about 4 minutes on
four cores.

Counts
------

The first trial ran the stage's first version. The second run is the stage before the angle multiplier was taken
from the new netlist, and the third is the current stage. The sign-off goals on ``cells_added``, ``cells_removed``
and ``nets_rerouted`` take their bounds from these runs.

============================  ===================  ===================  ===================
Figure                        First trial          Second run           Current stage
============================  ===================  ===================  ===================
New flops                     57                   57                   57
Cone cells                    636                  545                  794
Read-data stage               73                   73                   73
Released flops on new cones   0                    0                    16
Repair, cells added           40                   104                  105
Isolation buffers among them  0                    66                   74
Repair, ECO cells resized     83                   93                   209
Logic cells removed           0                    0                    262
Fill removed / added, edit    909 / 1,027          858 / 845            1,144 / 934
Fill removed / added, repair  70 / 118             144 / 228            159 / 544
Nets rerouted, released       543                  550                  594
New nets routed               766                  675                  978
Nets routed in repair         219                  79 / 287             105 / 524
Router violations             0                    0                    0
Func setup SS, in ps          +36.5                +36.5                +36.5
Func hold FF, in ps           +10.8                +11.9                +12.0
[frozen] cells added          not run              779                  1,029
[frozen] cells removed        not run              0                    262
[frozen] nets rerouted        not run              1,401                2,090
============================  ===================  ===================  ===================

Nets routed in repair are given as released / new where the run told them apart.

The goals of ``fde_slice_eco1`` take the largest [frozen] figure plus 10%. That is the current stage's in every
case, so ``cells_added`` is at most 1,132, ``cells_removed`` at most 289 and ``nets_rerouted`` at most 2,299. The
first trial has no [frozen] figures, and its own counts (806 cells added, none removed, 1,528 nets routed as the
stage counts them) stay under these bounds.

Angle multiplier
----------------

With the cones of the new registers alone, the equivalence check left 12 registers undecided, bits 5 to 16 of
``u_blender.u_angle.product``, the signed product ``offset * rotation_slope``. Its RTL is the same in both
releases, but the synthesis of the patched sources builds the multiplier differently from release 1.0's, and the
layout kept release 1.0's. The solver cannot pair the two structures. The stage now takes the D cones of the
registers listed in ``flow/eco_recone.txt`` from the new netlist, as it does for new registers. All 16 bits of
``product`` are listed, so the whole multiplier comes from the new netlist. Their D pins move to the copied cones,
and the released gates left without a load are removed, which took 262 gates of release 1.0's multiplier and
added 249 cone cells. Nets left with no pin are deleted.

The product path stays on ``core_clk``. Slack in ps of the ``product`` D pins from the flow's timing script:

==================================  ===========  ======  =====
Check                               Release 1.0  Edited  ECO
==================================  ===========  ======  =====
Setup SS, worst bit                 +95.9        -197.7  +73.0
Hold FF, worst bit                  +38.4        +53.4   +52.2
==================================  ===========  ======  =====

The repair brought the new multiplier from -197.7 ps on the edited layout to +73.0 ps, above the repair's 20 ps
margin. The product D pins count as new endpoints, so the repair sizes and buffers the copied cones and does not
isolate their loads as it does for released endpoints.

Timing
------

Worst slack in ps from the flow's own timing script, on release 1.0's final database, on the edited layout
before repair, and on the ECO's final database, each on its own extraction (``build/eco1/layout/before``,
``edit`` and ``after``). The ``mem_clk``, ``rxa_clk`` and ``rxb_clk`` groups are the same before and after to
0.1 ps.

======  ======  =====  ===========  =======  ======
Mode    Corner  Check  Release 1.0  Edited   ECO
======  ======  =====  ===========  =======  ======
func    SS      setup  +36.5        -227.7   +36.5
func    SS      hold   +33.8        +31.6    +31.7
func    FF      setup  +405.5       +388.8   +406.9
func    FF      hold   +14.5        +5.2     +12.0
shift   SS      setup  +2677.7      +2677.5  +2677.5
shift   SS      hold   +33.8        +31.6    +31.7
shift   FF      setup  +2793.8      +2793.5  +2793.8
shift   FF      hold   +14.5        +5.2     +12.0
======  ======  =====  ===========  =======  ======

The edited layout had 32 slew violations on new nets and none after repair. The worst hold in the ECO is on a new
flop's scan input (``u_regport.u_clip_status.block_count[14]$_DFFE_PP_/SI``, +12.0 ps at FF), above the repair's
10 ps margin. No released endpoint lost hold below 15 ps at FF. New links feed the scan inputs of 52 released
flops, all above the flow's 15 ps margin.

Released setup endpoints
------------------------

New loads on released registers slowed released paths. On the edited layout, 17 released endpoints at SS lost more
than 0.5 ps and stood under the 45.3 ps that release 1.0 signed off with. The repair buffers the new loads of every
net in their fan-in that gained some, with the buffer (``BUFx2``) placed at the driver, so the released net sees one
input pin where its route already runs. That took 74 nets. Three of the endpoints (the low calibration products)
have no new loads in their fan-in, and they lost 0.7 ps to coupling from new wires and to new flops on their clock
leaves. The flow's script puts release 1.0's worst endpoint at +36.5 ps, where sign-off gives +45.3 ps,
so the limit is strict here. Slack at SS in ps:

================================================  ===========  ======  =====
Endpoint                                          Release 1.0  Edited  ECO
================================================  ===========  ======  =====
``u_blender.u_high_weight.product_im[19]``        +41.8        +40.2   +40.0
``u_pilot_tracker.u_cross.product_ri[21]``        +43.1        +43.1   +42.5
``u_blender.u_rotation.product_ii[23]``           +47.5        +39.8   +42.7
``u_blender.u_high_weight.product_im[18]``        +45.0        +43.4   +43.1
``u_blender.u_rotation.product_ir[24]``           +45.7        +41.6   +43.3
``u_blender.u_rotation.product_ii[25]``           +48.3        +40.6   +43.5
``u_blender.u_rotation.product_ri[22]``           +49.1        +43.4   +43.6
``u_blender.u_low_calibration.product_ri[20]``    +44.8        +44.2   +44.2
``u_blender.u_rotation.product_rr[23]``           +49.3        +44.0   +44.3
``u_blender.u_low_calibration.product_ri[21]``    +45.2        +44.7   +44.6
``u_blender.u_low_weight.product_im[17]``         +47.9        +45.0   +44.6
``u_blender.u_low_calibration.product_ri[22]``    +45.3        +44.7   +44.6
``u_pilot_tracker.u_fit.estimate_slope[12]``      +57.5        +41.9   +44.7
``u_blender.u_high_weight.product_re[17]``        +46.6        +45.1   +45.0
``u_blender.u_low_weight.product_re[17]``         +46.2        +42.4   +45.1
``u_pilot_tracker.u_cross.product_ri[20]``        +45.8        +45.8   +45.1
``u_blender.u_rotation.product_ii[24]``           +50.3        +42.6   +45.5
``u_blender.u_rotation.product_ir[19]``           +48.5        +44.5   +46.1
``u_blender.u_rotation.product_ir[20]``           +49.2        +44.8   +46.5
``u_blender.u_rotation.product_ii[22]``           +51.4        +43.8   +46.8
================================================  ===========  ======  =====

Four endpoints came back above 45.3 ps. The others stay 0.6 to 12.8 ps under their 1.0 slack, and all stay above
the worst released endpoint (+36.5 ps). The buffer's pin and stub still add about 0.7 fF to a register output that
drives a long, slow path. For ``product_ii[23]`` the register output rose from 6.5 to 7.2 fF, its delay by 1.6 ps,
and the slower slew added the rest along the path. Two more endpoints (``u_pilot_tracker.u_cross.product_ri[20]``
and ``[21]``) lost 0.7 and 0.6 ps in the repair's reroute, to +45.1 and +42.5 ps. Getting the rest back needs a smaller
load than the smallest allowed buffer, or an upsized released driver, which the ECO rules do not allow.

``u_pilot_tracker.u_fit.estimate_slope[12]`` is new in the list since the multiplier moved. It lost 12.8 ps, from
+57.5 to +44.7 ps. Its cells, connections and routes are those of release 1.0, but 233 ECO cells now stand within 8
um of the fit's adder chain, 62 of them the new multiplier's, and their wires run next to it. The run before the
change had 171 there and left the endpoint at +47.3 ps. The chain's nets gained 0.1 to 0.8 fF (0.8 fF on
``_013041_``, the inverter output at its head), each stage got 0.3 to 3.6 ps slower, and the worst path now leaves
the chain at the ``SN`` output of ``_055579_``. There is no new load to buffer here, and the ECO does not move
released wires, so it stays open.

Scan chains
-----------

Each new flop goes into the cheapest link between two rising-edge flops of a ``core_clk`` chain, never at a head or
tail, so there are still 16 chains. The 57 flops went into chains 5 (18), 6 (15), 7 (8), 8 (8) and 9 (8). The
shift simulation of the ECO netlist (``make scan-shift SIM_SCAN_NETLIST=build/eco1/layout/final/fde_slice.v
SIM_SCAN_CHAINS=build/eco1/layout/scan_chains.tsv``) passed::

  5      core_clk     893        64           0        0           -  pass
  6      core_clk     889        68           0        0           -  pass
  scan shift: PASS, 16 chains, 11471 flops, 957 shift cycles

Fill
----

Fill cells are taken out before each legalization and put back under their own names wherever no new cell
overlaps them. The gaps then get new fill named ``eco_fill_`` (edit) and ``eco_repair_fill_`` (repair). The
[frozen] check finds no released cell moved, and no released cell removed but the multiplier's gates.

Failures on the way
-------------------

The first trial's repair used ``HB1xp67`` and ``INVxp33``, which the layout's don't-use list bars, and the scan
trace stopped at them. The repair now reads ``DONT_USE_CELLS`` from the layout settings. With that list the
repair stopped at ``check_placement`` on ``eco_106``, an ECO inverter that repair had moved off the site grid
(from x = 106.056 to 108.599 um) without changing its master. The step legalized only the cells whose master had
changed, so ``eco_106`` stayed locked where repair left it. Every ECO cell whose master, place or orientation
changed is now legalized, and a released cell that changed stops the step.

On the current netlist the edit step then failed to find the link from ``u_regport.table_wdata[63]`` to
``u_blender.u_weighted_delay.stage[8].held[10]``, which runs through an inverter pair that release 1.0's repair
added. The link search now passes buffers and inverters, counts the inversions, and moves only a pin whose way to
the scan input serves nothing else.

The first sign-off run found two [frozen] except names that match no change (``eco_*`` and ``FILLER_*``). Added
cells and removed fill are not changes to the released layout there, so the list now names only the new flops.

Before the multiplier was taken from the new netlist, the equivalence check ended in error on the 12 undecided
``product`` bits, with everything else proved. ABC on the check's own miter, with a conflict limit 40 times larger
and 15 minutes, did not finish either. After the change, the first [frozen] run failed on the 262 removed gates,
which the except list now names.

Sign-off
--------

``signoff run signoff/fde_slice_eco1.toml --only equiv,rtl,frozen``, ``--only frozen,goals`` and ``--only
slack,electrical,clocks,parasitics,placement,routing``, each with ``-j 4``. The frozen and goals figures are from
the run after the except list was written:

==========  ======  =====================================================================================
Check       Result  Figures
==========  ======  =====================================================================================
equiv       pass    6 of 6, every register's next state proved, ``u_blender.u_angle.product`` included
rtl         pass    7 of 7; 929 of 35,674 compare points rest on random runs
frozen      pass    7 of 7, 1,029 cells added, 262 removed, 0 resized, 0 moved, 2,090 nets rerouted; the 57 new
                    flops are the only clock-tree changes and the 262 multiplier gates the only removed cells
goals       pass    ``cells_added``, ``cells_removed`` and ``nets_rerouted`` within their bounds
slack       pass    36 of 36; setup +45.4 ps (func SS), hold +11.1 ps (func and shift FF)
electrical  pass    13 of 13
clocks      pass    19 of 19
parasitics  pass    3 of 3
placement   pass    4 of 4
routing     pass    6 of 6
==========  ======  =====================================================================================

The [frozen] except list names the 262 removed gates one by one. ``scripts/eco_except.py`` writes them from the
stage's ``build/eco1/layout/removed.txt``, and with ``--check`` it tells whether the list is current. The goals
check in ``--only frozen,goals`` passed the three ECO goals and could not judge the three goals of the included
limits (output and capacity rates, die area), which need the bench and size checks of the same run.

Release 1.0 signed off at +45.3 ps setup and +13.9 ps hold. The worst setup path of the ECO is a released one
in the inverse FFT's twiddle stage (``product_us[22]``), which the ECO did not touch. The worst hold is on a new
flop's scan input (``u_ifft.clip_flag[9].clip``), as in the flow's timing. The equivalence check proves the ports,
outputs, clocks, resets and macro inputs, and the next state of every register, the 32 read-data bits, the new
flops and the angle stage's product among them. The read-data stage leaves out the RTL's register-read term. The
register is loaded only on a register read, a table read or a reset, table addresses never decode to 0x001 or
0x00D, and the stage is off in reset, so the next state is the same, and the check proves it.

Repeatability
-------------

The stage was run twice from an empty build folder at commit a4ec9ca, once in ``build/eco1/layout`` and once in
``build/eco1/repeat`` (``ECO_BUILD=build/eco1/repeat``). Both runs wrote the same files::

  ded218cb1acd364f7cd87841db3b0ce9fb5f16a008129b4a9b78465df1ada611  build/eco1/layout/final/fde_slice.def
  fd8506d44103aaa712fca73582e91fa64acd56a0cc39103af9cf7c30bc0ae64b  build/eco1/layout/final/fde_slice.v
  0ed26b8dda816c0886b7f91c03baf8f760619a6ba61f28a544eb1cd360e8fe3a  build/eco1/layout/scan_chains.tsv

The GDS files were not compared this time. Earlier they differed only in their write times.

Open
----

- 16 released setup endpoints in the blender's products and the pilot tracker stay 0.6 to 12.8 ps under their
  release 1.0 slack in the flow's timing (worst +40.0 ps). ``estimate_slope[12]`` lost the most, 12.8 ps, to
  coupling from new wires. Placing the copied multiplier where release 1.0's stood, rather than at the mean of its
  pins, may avoid that, and was not tried.
- The goals check was run only with [frozen], so the three goals of the included limits went unjudged there.
