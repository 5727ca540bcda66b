=======================
Integrating fde_slice
=======================

``fde_slice`` is a flat hard block in ASAP7, about 194 by 97 um, placed 128 times on the chip, 32 times per input
channel. Each copy takes two bands of one channel from the ADC receive block, returns one equalized stream, and
passes the trigger unit's capture bus on toward acquisition memory. Ports and registers are specified in the
interface specification. These notes cover what the chip has to provide around the block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 44

   * - Clock
     - Source
     - Side
     - Notes
   * - ``core_clk``
     - chip PLL, 1.0 GHz
     - south
     - 30 ps setup and 8 ps hold uncertainty. Insertion inside the block is at most 350 ps, with the ``out_*``
       registers within 25 ps of the mean.
   * - ``rxa_clk``, ``rxb_clk``
     - forwarded by the ADC receive block with each band, 450 MHz DDR
     - north
     - 45 ps setup and 8 ps hold uncertainty. Insertion at most 150 ps. Each lane is matched to its clock inside the
       block, so the chip must route a band's lanes and clock as a matched group to the pins.
   * - ``mem_clk``
     - memory subsystem PLL, 1.0 GHz
     - west
     - Insertion 300 ps +/- 40 ps, which matches the trigger unit and the memory controller, with all 514 bus
       registers within 25 ps of the mean.
   * - ``scan_clk``
     - tester, 100 MHz
     - south
     - shift mode only, selected by ``scan_mode`` at each clock root

All four functional clocks are asynchronous to each other, and the block generates none. In functional mode
``scan_mode`` and ``scan_en`` must be held low.

Resets
======

Each domain has its own asynchronous active-low reset, synchronized inside the block. Each must be held at least 10 ns
with its clock running. That covers four cycles of the slowest clock a reset crosses into, and if the forwarded clocks
ever run below 400 MHz, a reset must last four of their cycles instead. Every reset can be applied alone, in any order
and at any time, and the block recovers. At power-up we suggest asserting all four with the clocks running and
releasing them together. A record is started only after all four are released.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Reset
     - Side
     - Effect
   * - ``core_rst_n``
     - south
     - resets the engine and register port, ends a record without a flush, keeps the SRAM contents
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - north
     - resets the band's receiver and flushes its FIFO, and ends an armed record with ``record_error``
   * - ``mem_rst_n``
     - west
     - clears the capture bus valids, nothing else

The outputs go quiet from the third clock edge after assertion, and the first transfer is accepted at the third edge
after release. The interface specification gives the details.

Register port
=============

The register port is an asynchronous four-phase handshake, so the master can run on any clock. The master drives
``reg_write``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req`` once they are stable, waits for ``reg_ack``, takes
``reg_rdata``, drops ``reg_req``, and waits for ``reg_ack`` to fall before the next access. The master synchronizes
``reg_ack`` with at least two flops, and ``reg_rdata`` is stable from the edge that raises ``reg_ack`` until it falls.
Tables are loaded while ``STATUS.busy`` is 0.

The master must not have an access in flight when ``core_rst_n`` is asserted. It holds ``reg_req`` low from before
the reset until after the second ``core_clk`` edge that follows the release. A request held high across the reset is
never executed and never acknowledged.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 55 33

   * - Side
     - Pins
     - Layers
   * - north
     - ``rxa_*`` and ``rxb_*`` at the west end, band A west of band B, each forwarded clock in the middle of its nine
       lanes, and both rx resets
     - M5
   * - west
     - ``cap_in_data[255:0]`` and ``cap_in_valid`` in the capture-bus band along the south, ``mem_clk`` and
       ``mem_rst_n`` beside them
     - M4, M6
   * - east
     - ``cap_out_data[255:0]`` and ``cap_out_valid`` in the band, ``out_sample``, ``out_valid`` and
       ``out_block_start`` above it
     - M4, M6
   * - south
     - register port in the middle, ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - M5

The capture bus enters and leaves in a 15 um band along the south edge. Signals route on M1 to M7 inside the block. M8
and M9 carry only the power grid.

Power
=====

The block has one supply and one ground, ``VDD`` and ``VSS``, with pins on its M9 straps. Power analysis assumes
1.5 mW per SRAM at 1 GHz, 15 mW for the ten. The logic's power comes from the workload run's activity and is to be
measured. The block holds its static IR drop within 3% of the supply per rail at SS, 18.9 mV at 0.63 V, measured from
its own M9 pins. The chip's grid drop up to those pins adds to it, so the chip's budget must share out the total
between the levels and not count the block's 3% as the whole.

Hand-off views
==============

``make handoff`` builds every view from the signed-off database into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``fde_slice.gds``
     - layout, merged with the standard cells and the SRAM macros
   * - ``fde_slice.lef``
     - abstract: outline, pins, obstructions on M1 to M7, power pins on M9
   * - ``fde_slice_ss.lib``, ``fde_slice_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session with only that corner
   * - ``fde_slice.v``
     - routed netlist, with the SRAMs as macro instances
   * - ``fde_slice.spef``
     - extracted parasitics of the routed block
   * - ``fde_slice_func.sdc``, ``fde_slice_shift.sdc``
     - the block's constraints in each mode
   * - ``fde_slice_lanes.txt``
     - per-lane data-to-clock arrival at the capture flops, at SS and FF

The Liberty views model the block from its ports and leave out paths inside it. For flat timing, the chip reads the
netlist and the SPEF instead.

What the chip must guarantee
============================

* The forwarded clocks keep running while ``rxa_rst_n`` or ``rxb_rst_n`` is asserted, and after a core reset until the
  FIFOs have left their flush. A band whose clock stops stays in flush, and no data is lost elsewhere.
* ``reg_req`` is low before, during and just after ``core_rst_n``, as described above.
* Both bands' skew at the pins stays under one forwarded-clock period (2.2 ns), and the ADC launches both bands'
  frames together, so the slice can pair the frames.
* Each reset lasts at least 10 ns with its clock running.
* The lanes meet their window at the pins, valid from 300 ps before to 300 ps after each forwarded-clock edge.
* The trigger unit and the acquisition memory time the capture bus against a ``mem_clk`` insertion of 300 ps, with
  500 ps of input and output delay outside the block.
* The circuit that takes ``out_*`` allows 450 ps of output delay on ``core_clk``.
