Receive lanes on the routed database
====================================

The ECO step now re-centres the receive lanes on the routed, extracted database before it repairs hold. The run
below is ``make final FLOW_CPUS=4-7 FLOW_THREADS=4`` at commit e10f438, which redid the ECO and final steps on the
routed layout of e31e7ac (same RTL and routing), followed by ``make lane-report``, ``make check-clocks`` at SS and FF
and ``make timing-final``. Commit f7774ba only moved the report of the final lanes to ``build/flow/final`` and gave the
same final DEF.

Cause
-----

The lanes are matched at the clock-tree step on placement estimates, and the ECO step only looked at hold. Routing
left the two bands off centre in opposite directions and by different amounts at the two corners. The lane report of
the handed-over layout had its worst lane at +22.4 ps (``rxa_data[2]``, rising edge, SS) and its lowest at -14.6 ps
(``rxb_data[0]``, falling edge, SS)::

  rxa_data[2]   rise   121.5..133.7   111.3      10.2..22.4    16.3  pass   u_rx_a.rise_capture[2]$_DFF_P_/D
  rxb_data[0]   fall   105.3..116.2   120.0     -14.6..-3.8    -9.2  pass   u_rx_b.fall_capture[0]$_DFF_N_/D

Timed on the routed database ahead of the ECO, one corner per session, the band centres (the mean of data minus clock
over a band's 18 capture flops) were +8.5 ps at SS and -0.9 ps at FF for rxa, and -1.9 and -5.8 ps for rxb. The
falling-edge flops see their clock through the branch inverter, some 7 ps after the rising-edge flops at SS in the
flow's timing, so rise and fall cannot both be at 0.

Fix
---

The ECO swaps the Vt of cells that already sit on the lanes: each band's capture branch buffer (``BUFx6f``), which
moves the clock of all 18 capture flops, and the first n delay buffers of all nine lanes, which move the data. Swaps
were chosen over adding or removing delay buffers because a swap keeps the footprint and pins. No wire moves, no cell
needs placing or routing, and the routed parasitics stay valid, so each choice can be timed exactly before it is made.
The steps are small, too: one LVT buffer in every lane of rxb moves the band by 3.3 ps at SS and 1.0 ps at FF.

Every choice of each band is timed at SS and FF, one corner per session (``lane_trials.SS.txt`` and ``.FF.txt``).
The choice whose band centre is nearest 0 at the worse corner is taken, and within 0.5 ps of the best the one with
fewer swapped cells. Some of the trials, as branch Vt, lane buffers swapped and their Vt, centre, earliest and
latest difference in ps::

  trial rxa SS SL 0 SL 8.54 -1.64 18.57        trial rxa FF SL 0 SL -0.93 -2.83 0.89
  trial rxa SS L 0 SL 3.54 -6.70 13.62         trial rxa FF L 0 SL -2.94 -4.83 -1.15
  trial rxa SS R 0 SL -4.77 -15.34 5.63        trial rxa FF R 0 SL -6.37 -8.26 -4.57
  trial rxb SS SL 0 SL -1.85 -11.85 8.02       trial rxb FF SL 0 SL -5.77 -7.72 -3.80
  trial rxb SS SL 1 L 1.45 -8.92 11.63         trial rxb FF SL 1 L -4.74 -6.78 -2.71
  trial rxb SS SL 2 L 4.72 -5.95 15.20         trial rxb FF SL 2 L -3.74 -5.84 -1.66

and the choice::

  lane_choose: rxa capture branch to L, lane buffers kept, centre +3.5 ps at SS and -2.9 at FF, was +8.5 and -0.9
  lane_choose: rxb capture branch kept, first delay buffer of each lane to L, centre +1.4 ps at SS and -4.7 at FF, was -1.9 and -5.8
  lane_choose: 10 cells swapped

A swap to a slower Vt adds 2.5 to 3.3 times as much delay at SS as at FF. That suits rxa, which was late at SS only.
rxb leads the clock at both corners but by more at FF, so every swap that lifts FF lifts SS further, and the best
choice leaves it at -4.7 ps at FF. Adding or removing whole delay buffers, which means routing 18 nets again, was
not tried.

The swaps are written to a copy of the routed design, which both modes are timed on at SS and FF. The fill step's
hook then makes the same swaps on the routed design and buffers the hold misses, so the hold ECO sees the lanes as
they end up. It found none under its 10 ps margin and added no buffer.

Results
-------

Lanes in the flow's own timing, the routed database before the ECO against the final database, each on its own
extraction (``build/flow/eco/lanes_before.txt`` and ``build/flow/final/lanes_after.txt``), in ps:

=====  ======  ===============  ===============  =================  =================  ================
Band   Corner  Centre           Rise centres     Fall centres       Differences        Spread
=====  ======  ===============  ===============  =================  =================  ================
rxa    SS      +8.5 / +3.5      +12.0 / +7.0     +5.1 / 0.0         -1.6..+18.6 /      1.2 / 1.2
                                                                    -6.7..+13.6
rxa    FF      -0.9 / -2.9      -0.1 / -2.1      -1.8 / -3.8        -2.8..+0.9 /       0.7 / 0.7
                                                                    -4.8..-1.2
rxb    SS      -1.9 / +1.4      +1.7 / +5.0      -5.4 / -2.1        -11.9..+8.0 /      2.2 / 2.2
                                                                    -8.9..+11.6
rxb    FF      -5.8 / -4.7      -5.0 / -4.0      -6.6 / -5.5        -7.7..-3.8 /       1.2 / 1.2
                                                                    -6.8..-2.7
=====  ======  ===============  ===============  =================  =================  ================

Rise and fall centres are the means over each band's nine lanes, and the spread is that of the centres on the
worse edge. The final figures equal the trial figures, as they should with the wires unchanged.

The lane report (``make lane-report``, OpenROAD's timer on its own extraction of the final DEF), for the layout as
handed over and after the ECO:

=====  ======  ============  ============================  ==========
Band   Corner  Centre        Differences                   Spread
=====  ======  ============  ============================  ==========
rxa    SS      +9.1 / +4.3   -4.1..+22.4 / -9.0..+17.7     1.0 / 1.1
rxa    FF      +0.3 / -1.6   -3.3..+4.0 / -5.2..+2.1       0.6 / 0.6
rxb    SS      -1.6 / +1.7   -14.6..+11.3 / -11.7..+14.9   2.0 / 2.0
rxb    FF      -4.5 / -3.4   -8.2..-0.8 / -7.2..+0.3       1.1 / 1.1
=====  ======  ============  ============================  ==========

Every lane passes before and after. The same two lanes as above, after the ECO::

  rxa_data[2]   rise   121.5..133.7   116.0       5.5..17.7    11.6  pass   u_rx_a.rise_capture[2]$_DFF_P_/D
  rxb_data[0]   fall   108.2..119.8   120.0     -11.7..-0.1    -5.9  pass   u_rx_b.fall_capture[0]$_DFF_N_/D
  lanes SS FF: PASS, 0 misses

The worst lane went from +22.4 to +17.7 ps of its +/-50 ps window. The band centres moved as in the flow's timing,
within 0.2 ps.

Clocks and timing
-----------------

The slower branch buffer makes rxa's falling-edge capture flops its latest registers. Insertion at SS
(``make check-clocks``, both corners pass):

=========  ==============  ==============
Clock      Before          After
=========  ==============  ==============
rxa_clk    126.8 ps        129.4 ps
rxb_clk    124.1 ps        124.1 ps
=========  ==============  ==============

Worst slack in the flow's timing over all clocks, ps, on the routed database before the ECO (timed again without
the swaps) and on the final database (``make timing-final``):

======  ======  ==================  ==================
Mode    Corner  Setup before/after  Hold before/after
======  ======  ==================  ==================
func    SS      +33.6 / +33.6       +33.2 / +33.2
func    FF      +224.8 / +226.6     +13.5 / +13.5
shift   SS      +2647.3 / +2651.9   +32.3 / +32.7
shift   FF      +2777.2 / +2778.8   +12.5 / +12.3
======  ======  ==================  ==================

Only the receive clocks' setup moved (rxa at SS from +192.4 to +197.5 ps, rxb from +202.7 to +199.6 ps). Slew,
capacitance and fanout limits have no violations. The cell check passes with 7,516 SLVT cells (12.9%), ten fewer
than before, and the outline stays 212.76 x 106.38 um.

Other checks
------------

- Routing DRC: the swaps touch no wire and the hold ECO added nothing, so the routing is that of ``5_2_route``,
  whose report has 0 markers. The router's own DRC check of ``6_final.odb`` also found 0 violations.
- Re-run: the ECO step was forced to run again from the same routed design. Trials, swap list and before report came
  out the same, and ``5_route.odb`` was byte for byte the same, so the final step did not run again.
- The choice fails on an incomplete trial file and on trials from one corner only (both tried), and the fill step's
  hook fails without the swap list.
- Swaps and hold buffers together: the hold margin of 10 ps finds no pin on this layout, so the fill step was run
  once more by hand into a scratch folder with a margin of 14 ps. It found five pins, and detailed placement failed
  on the two buffers whose loads are capture-bus registers, also with no swap made. Those regions are full and a
  buffer outside their group may not stay inside them. Since e039e1f such buffers start 1 um beyond the region's
  inner side, and the same trial then made the ten swaps, placed the five buffers and routed their ten nets with no
  router violations. With the real margin, e039e1f gives the same ``5_route.odb`` as e10f438.

Not checked
-----------

- No whole sign-off run was made on this layout, so the README's figures still come from the layout of e31e7ac. The
  scan shift and X check simulations and the equivalence check were not repeated. The netlist changed only in the
  flavour of ten cells.
- The flow's timer and OpenROAD's disagree on the capture clocks. On the same final DEF and SPEF, OpenROAD puts the
  falling-edge flops' clock 5.8 ps later at SS (3.4 ps at FF) and the rising-edge flops' 1.5 ps earlier, so it
  reads a rise-to-fall gap of 13 to 14 ps where the flow reads 7. The data arrivals agree. The choice is made on the
  flow's timer, and the band centres that decide it agree within 1.3 ps with the lane report.
- The remaining rxb offset at FF (-4.7 ps) was left, as said above.
