Fit pipeline
============

Placement of the frozen RTL at W = 11 missed the placed-timing bar of -50 ps on ``core_clk`` at SS by 4 ps:

::

  func   slow  core_clk  setup  worst    -54.0 ps  TNS    -1028.0 ps   21395 ends,    81 failing

Every failing end was in the pilot tracker's fit. The worst path ran from ``u_pilot_tracker.difference[1]`` to
``u_pilot_tracker.u_fit.measured_phase[15]``: 100 ps of fanout buffering on the difference, then the midpoint sum as
a chain of 16 full-adder cells (about 55 ps each, 840 ps in all). Synthesis had built the sum as a ripple chain
because its own estimate gave the path room; placement added the wire and the scan flop's setup. The measured slope,
a 16 x 17 product in the same stage, missed by 29 ps.

Change
------

The fit now takes two stages for the midpoint and the slope. The first adds the low bytes of the midpoint and forms
the products of the difference with each byte of ``span_inv``; the second adds the carry into the high byte and the
two shifted products into one. Both results are the same bits as before. The pilot loop grows from 18 to 19 of its
21 cycles, so the block-number rule and the output are unchanged.

Checks after the change
-----------------------

- Unit benches of the frequency-domain units at W = 11, all nine: pass. The tracker bench's latency is 14 cycles
  (was 13) and the chain bench reports a pilot loop of 19 to 19 cycles.
- ``make bench`` (sign-off command, ``--only lock,design,bench``): 18 of 18 items passed, output 719.93 MS/s,
  capacity 748.88 MS/s.
- Synthesis: 48,683 cells, 11,414 of them registers (48,371 before).

Timing at placement (ideal clocks, estimated wires, 5% derates, stated uncertainty), ``make timing-placed``::

  func   slow  core_clk  setup  worst     18.7 ps  TNS        0.0 ps   21530 ends,     0 failing
  func   slow  core_clk  hold   worst     29.6 ps  TNS        0.0 ps   21530 ends,     0 failing
  func   slow  mem_clk   setup  worst    259.1 ps  TNS        0.0 ps    1288 ends,     0 failing
  func   slow  mem_clk   hold   worst     10.0 ps  TNS        0.0 ps    1288 ends,     0 failing
  func   slow  rxa_clk   setup  worst    196.0 ps  TNS        0.0 ps     411 ends,     0 failing
  func   slow  rxb_clk   setup  worst    194.4 ps  TNS        0.0 ps     411 ends,     0 failing
  func   fast  core_clk  setup  worst    420.1 ps  TNS        0.0 ps   21530 ends,     0 failing
  func   fast  core_clk  hold   worst     -6.7 ps  TNS     -672.2 ps   21530 ends,   188 failing
  func   fast  mem_clk   hold   worst      1.9 ps  TNS        0.0 ps    1288 ends,     0 failing
  shift  slow  scan_clk  setup  worst   2736.1 ps  TNS        0.0 ps   23111 ends,     0 failing
  shift  slow  scan_clk  hold   worst     19.8 ps  TNS        0.0 ps   23111 ends,     0 failing
  shift  fast  scan_clk  setup  worst   2844.8 ps  TNS        0.0 ps   23111 ends,     0 failing
  shift  fast  scan_clk  hold   worst     -6.7 ps  TNS     -672.2 ps   23111 ends,   188 failing

The closest setup ends are now the FFT and IFFT twiddle products (+18.7 ps), the vectoring CORDIC (+20.7 ps) and the
new slope product stage (+25.4 ps). The FF hold misses are the SRAM input pins before the clock tree and hold repair,
as in every earlier placement. The outline follows the netlist: 212.76 x 106.38 um, 51.5% at the floorplan.
