Clock trees and routing at W = 11
=================================

The flow from placement to the final database, commit 0c735b2. Figures in this record are the flow's own timing
(``make timing-final``, the place-and-route tool with the extracted SPEF, one session per mode and corner); sign-off's figures are
in the run record "First whole sign-off run" and the README.

Stage by stage (worst slack over all clocks, ps):

=========  ====================  ===================  ==================  ==============  ========
Stage      func SS setup WNS/TNS  func hold SS / FF    shift hold SS / FF  Router markers  Util.
=========  ====================  ===================  ==================  ==============  ========
place      -54.0 / -1028         21.6 / -6.5          21.4 / -6.5         n/a             54.1 %
cts        +29.3 / 0             34.2 / 15.0          34.2 / 10.3         n/a             56.0 %
grt        +30.1 / 0             36.1 / 15.2          36.1 / 15.2         n/a             56 %
route      +36.5 / 0             33.7 / 14.0          33.7 / 14.0         0               56 %
final      +36.4 / 0             33.7 / 14.1          33.7 / 14.1         0               56 %
=========  ====================  ===================  ==================  ==============  ========

Global routing left 3 edges over their derated capacity, all with free tracks. About 5,500 hold buffers were
added, most on scan-chain paths into SI pins.

What decided the changes:

1. The stock LVT tree gave core_clk 339 ps mean and 387 ps worst insertion, and the forwarded clocks 176 and 196 ps,
   over the 150 ps limit. The tree builder had also put a buffer on each clock pin of the root muxes. SLVT tree
   buffers, SLVT root muxes and clock gates, and a kept port buffer ahead of each mux brought core_clk to 255 ps and
   the forwarded clocks to 129 and 143 ps.
2. SRAM clock pins hung straight on leaf nets pushed one leaf's slew to 172 ps and core_clk's worst insertion to
   315 ps. One buffer per SRAM, fed from the net above its nearest leaf, cut core_clk skew from 69 to 25 ps.
3. The first lane-balancing run reported offsets of -650 ps, from a script that read the clock waveform in seconds.
   Fixed in the script.
4. Balancing each lane alone left a band's offsets in two groups (spread 15 ps on rxb). Giving all lanes of a band
   their buffers together brought the spread to 1 to 5 ps.
5. Shift-mode hold failed by 70 ps at 56 ends, the scan inputs and the receive-FIFO paths timed on scan_clk, because
   the flow repaired func only. The tree and global-route repairs now load both modes.
6. rxa_rst_n and some scan inputs lost their port buffers to repair. A buffer at every data port is now placed at
   the tree step and kept.
7. Routed core setup slack was +13 ps with no setup margin in repair. A 20 ps margin gave +36 ps.
8. Three router markers stayed at the overlap SRAM's lowest pin, which ends 24 nm from a VSS bar, so a via on the
   M5 track above it broke the M4 end-of-line rule. Rerouting, another seed, off-track spreading, via-in-pin limits
   and routing those nets first all failed. Moving each macro by whole sites, so that no M5 track lands over the
   pin's end, cleared them.
9. A windowed run of the kit's DRC deck found M4.S.2 where SRAM-grid M5 straps at the pin edge put via landings
   32 nm from pin wires. The SRAM straps now stay 0.5 um inside both macro edges.
10. Root muxes beside their pins drove a long weak net into the tree. Each mux now sits in the middle of what it
    clocks: rxb_clk went from 145 to 139.5 ps and core_clk from 232 to 223 ps.
11. A full-die run of the DRC deck outside sign-off did not finish in 50 minutes and was stopped.

Clocks on the routed layout (flow report): core_clk 223.2 ps mean at SS and 25.7 ps skew, mem_clk 296.9 ps and
4.3 ps, rxa_clk 122.3 ps (max 126.6), rxb_clk 139.5 ps (max 142.2), clock slew at most 26.4 ps at TT. Every lane's
data arrives within +1.6 to +12.0 ps of its clock at SS and -3.7 to +0.1 ps at FF, with spreads of at most 4 ps.

Open: the lane matching uses placement estimates, and routing adds 8 to 12 ps on rxb, which the ECO does not
re-balance. rxb_clk's insertion leaves 10 ps to its limit.
