First placement at W = 12
=========================

The first full pass from synthesis to detailed placement, with scan flops swapped in after the floorplan
and 16 chains stitched after global placement. Outline 216.0 x 108.0 um, utilization 52.0% at the
floorplan and 53.4% once placed, SLVT 15.0% of cells.

Two faults were found and fixed on the way:

- The SRAMs' pin edges first faced away from their logic for five of the ten macros, because the
  first plan assumed where each unit would sit. The macro script now turns each macro towards the
  placed cells of its own unit.
- After global placement the ``scan_out`` ports shared a constant-0 net with functional D pins, and
  the first stitch drove that whole net from a chain's last flop. The floorplan check and the
  equivalence check both failed on it. The stitch now gives each port its own net.

Timing at placement (ideal clocks, estimated wires, 5% derates, stated uncertainty), from
``build/flow/timing/placed.txt``::

  func   slow  core_clk  setup  worst     15.0 ps  TNS        0.0 ps   22579 ends,     0 failing
  func   slow  mem_clk   setup  worst    255.9 ps  TNS        0.0 ps    1288 ends,     0 failing
  func   slow  rxa_clk   setup  worst    196.3 ps  TNS        0.0 ps     411 ends,     0 failing
  func   fast  core_clk  hold   worst     -6.3 ps  TNS     -707.6 ps   22579 ends,   183 failing
  shift  slow  scan_clk  setup  worst   2734.5 ps  TNS        0.0 ps   24160 ends,     0 failing

The closest setup paths are the phasor CORDIC stages in the blender, the vectoring CORDIC in the pilot
tracker and the FFT twiddle multipliers, all within 31 ps of the period. The hold misses at FF are the
SRAM input pins, which wait for the clock tree and hold repair. The placed netlist was proved equal to
the RTL with scan held off, and the early sign-off run passed its lock, tap, constraint and exception
checks.
