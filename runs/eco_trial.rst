Saturation-status ECO on the routed 1.0 database
================================================

Release 1.1 is made as an ECO on release 1.0's routed database. The stage copies the fan-in cones of the 57 new
registers from the synthesized netlist of the patched sources, adds one AND-OR stage at the D pins of
``u_regport.reg_rdata[31:0]``, places the new cells with every released cell locked, puts the new flops on
``core_clk`` leaves and into the scan chains, repairs timing and routes the touched nets. The figures below come
from ``make eco1-layout FLOW_CPUS=4-7 FLOW_THREADS=4`` at commit 787a512, on the ECO netlist with sha256
``fbc776de1403`` (48,924 cells), followed by the shift simulation and the sign-off runs below. The stage takes 3 to
3.5 minutes on four cores.

Counts
------

The first trial ran the stage's first version on an earlier synthesis of the patched sources (48,934 cells). The
final stage runs on the current one, whose cones are smaller. The sign-off goals on ``cells_added``,
``cells_removed`` and ``nets_rerouted`` take their bounds from these runs.

=================================  ===================================  ====================================
Figure                             First trial                          Final stage
=================================  ===================================  ====================================
New flops                          57                                   57
Cone cells                         636                                  545
Read-data stage                    73                                   73
Repair, cells added                40                                   104 (66 of them isolation buffers)
Repair, ECO cells resized          83                                   93
Logic cells removed                0                                    0
Fill removed / added               909 / 1,027, and 70 / 118 in repair  858 / 845, and 144 / 228 in repair
Nets rerouted, released / new      543 / 766, and 219 in repair         550 / 675, and 79 / 287 in repair
Router violations                  0                                    0
Func setup SS / hold FF, in ps     +36.5 / +10.8                        +36.5 / +11.9
[frozen] figures                   not run                              779 added, 0 removed, 0 resized,
                                                                        0 moved, 1,401 nets rerouted
=================================  ===================================  ====================================

Timing
------

Worst slack in ps from the flow's own timing script, on release 1.0's final database, on the edited layout
before repair, and on the ECO's final database, each on its own extraction (``build/eco1/layout/before``,
``edit`` and ``after``). The ``mem_clk``, ``rxa_clk`` and ``rxb_clk`` groups are the same before and after to
0.1 ps.

======  ======  =====  ==========  ======  ========
Mode    Corner  Check  Release 1.0 Edited  ECO
======  ======  =====  ==========  ======  ========
func    SS      setup  +36.5       -215.8  +36.5
func    SS      hold   +33.8       +31.9   +31.6
func    FF      setup  +405.5      +395.2  +406.9
func    FF      hold   +14.5       +5.2    +11.9
shift   SS      setup  +2677.7     +2677.5 +2677.5
shift   SS      hold   +33.8       +31.9   +31.6
shift   FF      setup  +2793.8     +2793.7 +2793.5
shift   FF      hold   +14.5       +5.2    +11.9
======  ======  =====  ==========  ======  ========

The edited layout had 32 slew violations on new nets and none after repair. The worst hold in the ECO is on a new
flop's scan input (``u_regport.u_clip_status.block_count[14]$_DFFE_PP_/SI``, +11.9 ps at FF), above the repair's
10 ps margin. No released endpoint lost hold below 15 ps. New links now feed the scan inputs of 52 released flops.
Their worst hold at FF is +23.8 ps (``u_blender.u_band_delay.stage[1].held[43]``), and 13 of them lost up to
15.4 ps, all staying above the flow's 15 ps margin.

Released setup endpoints
------------------------

New loads on released registers slowed released paths. On the edited layout, 17 released endpoints at SS lost more
than 0.5 ps and stood under the 45.3 ps that release 1.0 signed off with. The repair buffers the new loads of every
net in their fan-in that gained some, with the buffer (``BUFx2``) placed at the driver, so the released net sees one
input pin where its route already runs. That took 66 nets. Three of the 17 endpoints (the low calibration
products) have no new loads in their fan-in, and they lost 0.7 ps to coupling from new wires and to new flops on
their clock leaves. The flow's script puts release 1.0's worst endpoint at +36.5 ps, where sign-off gives +45.3 ps,
so the limit is strict here. Slack at SS in ps:

================================================  ===========  ======  =====
Endpoint                                          Release 1.0  Edited  ECO
================================================  ===========  ======  =====
``u_blender.u_high_weight.product_im[19]``        +41.8        +40.2   +39.9
``u_blender.u_rotation.product_ii[23]``           +47.5        +39.4   +42.3
``u_blender.u_high_weight.product_im[18]``        +45.0        +43.4   +43.0
``u_blender.u_rotation.product_ii[25]``           +48.3        +40.3   +43.2
``u_blender.u_rotation.product_ir[24]``           +45.7        +41.7   +43.3
``u_blender.u_low_weight.product_im[17]``         +47.9        +45.0   +43.5
``u_blender.u_rotation.product_ri[22]``           +49.1        +43.6   +43.9
``u_blender.u_low_calibration.product_ri[20]``    +44.8        +44.1   +44.1
``u_blender.u_rotation.product_rr[23]``           +49.3        +44.0   +44.3
``u_blender.u_low_calibration.product_ri[21]``    +45.2        +44.5   +44.5
``u_blender.u_low_calibration.product_ri[22]``    +45.3        +44.5   +44.6
``u_blender.u_high_weight.product_re[17]``        +46.6        +45.1   +44.8
``u_blender.u_rotation.product_ii[24]``           +50.3        +42.2   +45.2
``u_blender.u_low_weight.product_re[17]``         +46.2        +42.4   +45.2
``u_blender.u_rotation.product_ir[19]``           +48.5        +44.6   +46.2
``u_blender.u_rotation.product_ir[20]``           +49.2        +44.9   +46.6
``u_blender.u_rotation.product_ii[22]``           +51.4        +43.7   +46.7
================================================  ===========  ======  =====

Three endpoints came back above 45.3 ps. The others stay 0.5 to 5.2 ps under their 1.0 slack, and all stay above
the worst released endpoint (+36.5 ps). The buffer's pin and stub still add about 0.7 fF to a register output that
drives a long, slow path. For ``product_ii[23]`` the register output rose from 6.5 to 7.2 fF, its delay by 1.6 ps,
and the slower slew added the rest along the path. Two more endpoints (``u_pilot_tracker.u_cross.product_ri[20]``
and ``[21]``) lost 0.8 ps in the repair's reroute, to +45.0 and +42.3 ps. Getting the rest back needs a smaller
load than the smallest allowed buffer, or an upsized released driver, which the ECO rules do not allow.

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
[frozen] check finds no released cell moved or removed.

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

Sign-off
--------

``signoff run signoff/fde_slice_eco1.toml --only equiv,rtl,frozen`` and ``--only
slack,electrical,clocks,parasitics,placement,routing``, each with ``-j 4``. The [frozen] figures are from the run
after the except list was corrected:

==========  ======  =====================================================================================
Check       Result  Figures
==========  ======  =====================================================================================
frozen      pass    7 of 7, 779 cells added, 0 removed, 0 resized, 0 moved, 1,401 nets rerouted; the 57 new
                    flops are the only clock-tree changes
rtl         pass    7 of 7; 930 of 35,674 compare points rest on random runs
equiv       error   5 of 6; 12 of 11,471 registers undecided (``u_blender.u_angle.product``)
slack       pass    36 of 36; setup +45.4 ps (func SS), hold +11.1 ps (func and shift FF)
electrical  pass    13 of 13
clocks      pass    19 of 19
parasitics  pass    3 of 3
placement   pass    4 of 4
routing     pass    6 of 6
==========  ======  =====================================================================================

Release 1.0 signed off at +45.3 ps setup and +13.9 ps hold. The worst setup path of the ECO is a released one
in the inverse FFT's twiddle stage (``product_us[22]``), which the ECO did not touch. The worst hold is on a new
flop's scan input (``u_ifft.clip_flag[9].clip``), as in the flow's timing. The equivalence check proves the ports,
outputs, clocks, resets and macro inputs, and the next state of every other register, the 32 read-data bits and
all new flops among them. The read-data stage leaves out the RTL's register-read term. The register is loaded
only on a register read, a table read or a reset, table addresses never decode to 0x001 or 0x00D, and the stage
is off in reset, so the next state is the same, and the check proves it. The 12 undecided registers are the signed
product ``offset * rotation_slope`` in the blender's angle stage, whose RTL the ECO does not change. The layout
has release 1.0's multiplier and the new netlist a new synthesis of it, and the solver gives up on the two. The
same points rest on random runs in the rtl check, which found no difference. ABC on the check's own miter, with
a conflict limit 40 times larger and 15 minutes, did not finish either.

Repeatability
-------------

The stage was run three times from an empty ``build/eco1/layout`` at the same commit. Every run wrote the same
files::

  09426d93eda23ea04928a06900b5ea504c4fbd73e951de79f490c26cbb6ba666  build/eco1/layout/final/fde_slice.def
  71785443287289ceed45cb0c6a0bb3981f4b74bf3968297f2ff5dc7550999d3e  build/eco1/layout/final/fde_slice.v
  3982050f116e73a96de51fd4454f2c9f2b4667a449e2414e6ee53c2744c8ad55  build/eco1/layout/scan_chains.tsv

The GDS files have the same size and the same records, except the write time in the header of the library and of
each of its 251 structures.

Open
----

- The equivalence check fails on 12 undecided registers of ``u_blender.u_angle.product``. The miter is in
  ``build/signoff/eco1-logic/equiv/abc.aig``. A proof needs either a netlist that keeps release 1.0's
  multiplier structure or a prover that takes the two multipliers apart.
- 14 released setup endpoints in the blender's products, and two in the pilot tracker's, stay 0.5 to 5.2 ps under
  their release 1.0 slack (worst +39.9 ps in the flow's timing, +45.4 ps for the whole design in sign-off).
- The goals of ``fde_slice_eco1`` do not bound ``cells_added``, ``cells_removed`` and ``nets_rerouted`` yet.
