First whole sign-off run
========================

The first routed database (W = 12, flow scripts as they stood after commit a94e15a, with the clock-tree and
routing hooks not yet committed) went through the whole sign-off run, every group, both modes, SS, TT and FF.
The RTL and the bench vectors were switched to W = 11 while the run was going, so every check that simulates the
RTL or compares it with the netlist (bench, coverage, mutants, gatesim, power, ir, rtl) compared a W = 12
netlist with W = 11 sources and says nothing about the design. They are rerun on the W = 11 layout. The layout
checks, which read only the database and the GDS, are kept.

Passed: lock, design, size, structure, crossings, equiv, placement, macros, grid, routing, parasitics, corners,
clocks, sdc, constrained, exceptions, lvs, drc (49 of 242 windows, 30,071 markers in 13 stock rules, none
judged), goals.

Failed on the layout itself::

  fail slew/func/SS: 15 pins over; worst _057749_/A1 0.4 ns (at most 0.32), _057962_/A1 0.3988 ns (at most 0.32)
  fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[12], scan_in[1], ...
  fail hold/shift/SS: -0.065813 ns (at least 0), scan_in[4] to u_pilot_tracker.u_angle.stage[2].held[44]$_DFF_P_/SI;
       47 of 24144 endpoints miss, by 1.511 ns in all
  fail hold/shift/FF: -0.054594 ns (at least 0), scan_in[12] to u_capture_bus.stage1_data[19]$_DFF_P_/SI;
       56 of 24144 endpoints miss

The shift-mode hold misses all start at ``scan_in`` pins, which have a 0 ns minimum input delay, and end at the
first flop of a chain, right by its pin. The flow repaired hold in functional mode only, where the chain inputs are
held, so the fix is a buffer at each scan input and hold repair with the shift constraints loaded. The slew misses
are on long nets into SRAM address pins.

Figures from the run: setup slack +31 ps, functional hold +11 ps at FF, core_clk insertion 240 ps at SS, mem_clk
302 ps, rxa_clk 125 ps, rxb_clk 137 ps, worst skew 98 ps (over all clocks, one level's registers), clock slew 28.5 ps
at TT, cell area 9,372 um2, 60,853 placed cells.
