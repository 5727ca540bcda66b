=======================
Integrating fde_slice
=======================

``fde_slice`` is a flat hard block in ASAP7, placed 128 times on the chip, 32 times per input channel. Each copy takes
two bands of one channel from the ADC receive block at its north edge, returns one equalized stream at its east edge,
and passes the trigger unit's capture bus from its west edge to its east edge on toward acquisition memory. The
register port, the core clock, the resets and scan enter at the south edge. Ports and registers are specified in the
interface specification, and these notes cover what the chip has to provide around the block.

The tables of pins, supply pins, SRAMs, clock insertion and scan chains are generated from the routed layout, and
each names the commit whose layout it describes. After a layout is rebuilt, ``make check-clocks CORNER=SS`` and
``make check-clocks CORNER=FF`` are run and then ``make integration-tables``, which fails rather than write a table
from a missing or stale input.

Release 1.4
===========

Release 1.4 mends two faults of release 1.3's RTL and is a new layout of the mended sources with release 1.3's
floorplan, constraints and flow. For the chip:

- The deframers find every frame start of the frame rule, also after a bad frame, inside a partial first frame and
  after a one-UI slip, so ``FIRST_FRAME`` names the frame of record sample 0 in those cases too. With idle lanes at
  the start it still reads 4.
- At ``WORD_BITS`` 13 and 14, ``CLIP_COUNT`` and ``output_clip`` count every kept sample at the limit of the output
  range. The block is built at W = 11, where nothing changes.
- The outline, the pins, their order and the supply pins are unchanged, and the LEF is byte for byte release 1.0's
  (``make check-lef``). The register map is unchanged. The routed netlist is proved equivalent to the RTL with scan
  held off (run record "Release 1.4").
- Placement, clock trees and routing are new, so the timing views, netlist, SPEF, SDC and the per-lane report must
  replace 1.3's. The ``core_clk`` insertion at the latest register is 269.8 ps at SS (1.3: 264.9 ps), ``mem_clk``
  stays at 300 ps +/- 40 ps and the forwarded clocks under 150 ps.
- Power on the streaming window is 40.15 mW at SS, as in release 1.3. The scan chains hold 11,495 flops, still in
  16 chains, with 946 shift cycles.

Release 1.3
===========

Release 1.3 is a new layout of release 1.2's sources that draws less power. For the chip:

- The outline, the pins, their order and the supply pins are unchanged, and the LEF is byte for byte release 1.0's
  (``make check-lef``). The die and core are now fixed inputs of the floorplan, so a later netlist keeps them.
- The function and the register map are release 1.2's. The routed netlist is proved equal to release 1.2's routed
  netlist with scan held off (run record "Release 1.3").
- Placement, clock trees and routing are new, so the timing views, netlist, SPEF, SDC and the per-lane report must
  replace 1.2's. The ``core_clk`` tree is in LVT and about 25 ps later at SS (latest register 264.9 ps against
  227.8 ps), and its SRAM clock pins now come before the registers (197.5 to 229.0 ps). Port budgets count from each
  clock's mean arrival, so the chip's side of every interface is unchanged. The ``mem_clk`` insertion stays at 300
  ps +/- 40 ps and the forwarded clocks under 150 ps.
- On the streaming window of the workload the block draws 40.15 mW at SS, 2.12 mW less than release 1.2 on the same
  window, all of it in the standard cells (Power, below).
- The scan chains are stitched anew by location, still 16 with 944 shift cycles.

Release 1.2
===========

Release 1.1 added the saturation status (``STATUS`` bits 8 and 9 and ``CLIP_COUNT`` at 0x00D, interface
specification, section Saturation status) as an ECO on release 1.0's routed database. Release 1.2 carries the same
function in its sources and is a new layout of them, built with release 1.0's floorplan, pin plan, constraints and
flow. For the chip:

- The outline, the pins, their order and the supply pins are unchanged. The LEF is byte for byte release 1.0's (and
  so 1.1's), which ``make check-lef`` holds in every sign-off run, so a chip floorplanned with 1.0's LEF needs no
  change.
- The register map is release 1.1's. The routed netlist is proved equal to release 1.1's routed netlist with scan
  held off (run record "Release 1.2").
- Placement, clock trees and routing are new, so the timing views, netlist, SPEF, SDC and the per-lane report must
  replace 1.1's. Insertion and skew are in the tables below, and the views' agreement with the flat block is under
  Hand-off views.
- The scan chains are stitched anew by location, still 16, and the tester's shift count follows the longest chain
  (table below).

Outline and pins
================

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Positions are pin centres in um. Pins on the north and south edges are measured from the west edge, and pins on the
west and east edges from the south edge. The pitch is the mean spacing across an interface, and the closest spacing is
smaller where pins alternate between two layers on their own tracks.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

The capture bus leaves the east edge at the same heights, bit for bit, as it enters the west edge, so a neighbour in
the same row connects to it with straight wires. The west side also carries ``mem_clk`` in the middle of the bus, and
the east side leaves that place empty. Each forwarded clock sits in the middle of its band's nine lanes.

Keep-outs and layers
--------------------

Signals route on M1 to M7 inside the block, and M8 and M9 carry only its supply grid. The abstract blocks every metal
layer over the whole outline, apart from the pins, so the chip routes nothing across the block and reaches it only at
its pins. The block needs no halo of its own at the chip level, because its rows and supply straps already stop
short of the die edge on every side (see the outline above and the supply pins below).

The ten SRAMs stand in a row along the north edge, in data-flow order. Inside the block each keeps a 2 um halo free of
standard cells and of the core grid, which the chip does not see. The chip meets them only in the block's power, which
rests on their typical-only views and is an estimate (see Power).

.. include:: integration_tables.rst
   :start-after: .. begin srams
   :end-before: .. end srams

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Clock
     - Source
     - Uncertainty and target
   * - ``core_clk``
     - chip PLL, 1.0 GHz
     - 30 ps setup and 8 ps hold, insertion at most 350 ps
   * - ``mem_clk``
     - memory subsystem PLL, 1.0 GHz
     - 30 ps and 8 ps, insertion 300 ps +/- 40 ps to match the trigger unit and the memory controller
   * - ``rxa_clk``, ``rxb_clk``
     - forwarded by the ADC receive block with each band, 450 MHz, both edges
     - 45 ps and 8 ps, insertion at most 150 ps
   * - ``scan_clk``
     - tester, 100 MHz, shift mode only
     - 50 ps and 8 ps

All clocks are asynchronous to each other, and the block generates none. Each functional clock passes a mux at its
root that selects ``scan_clk`` while ``scan_mode`` is high, so ``scan_mode`` and ``scan_en`` must be held low in
functional mode.

Insertion
---------

The table gives the delay from each clock pin to its sinks, at SS (0.63 V, 100 C) and at FF. It is the figure that the
chip balances against. The insertion and skew targets are set at SS, and FF shows how far the trees speed up.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The chip balances against the mean over a clock's registers (the rows named registers), because the port budgets
count from that arrival. The port registers themselves (the ``out_*`` and capture-bus rows) were built to within
25 ps of it. For ``mem_clk`` the trigger unit and the memory controller are balanced this way. The 300 ps target holds
at SS, and at FF they should be checked against the FF column, since a tree built to 300 ps at SS does not keep
300 ps at FF. For ``core_clk`` the neighbour that matters is the circuit that takes ``out_*``. The SRAM clock pins are
listed for the block's own timing only.

The forwarded clocks are not balanced against anything on the chip. What counts for them is the arrival of each lane
against its clock at the pins, as below.

Port budgets
============

The block was closed against these budgets, which are the specification's limits. The ``out_*`` and ``cap_*`` budgets
count from the mean arrival of the clock at the block's registers, and the chip must time its side of those ports
with that arrival as the clock's edge. In the hand-off SDC each such budget names a reference register at the mean
(``-reference_pin``). Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF in the block's
constraints, and a heavier load must be timed again at the chip.

.. list-table::
   :header-rows: 1
   :widths: 28 14 32 26

   * - Ports
     - Clock
     - Budget outside the block
     - Counted from
   * - ``rxa_data[*]``, ``rxa_frame``, and the same on ``rxb_``
     - own forwarded clock, both edges
     - data valid from 300 ps before to 300 ps after each edge (input delay 300 ps minimum, 811 ps maximum)
     - the clock edge at the pin
   * - ``out_sample[*]``, ``out_valid``, ``out_block_start``
     - ``core_clk``
     - output delay 450 ps maximum, 0 ps minimum
     - mean arrival at the block's registers
   * - ``cap_in_data[*]``, ``cap_in_valid``
     - ``mem_clk``
     - input delay 500 ps maximum, 0 ps minimum
     - mean arrival at the block's registers
   * - ``cap_out_data[*]``, ``cap_out_valid``
     - ``mem_clk``
     - output delay 500 ps maximum, 0 ps minimum
     - mean arrival at the block's registers
   * - ``scan_in[*]``, ``scan_out[*]``
     - ``scan_clk``, shift mode
     - input and output delay 2 ns maximum, 0 ps minimum
     - mean arrival at the block's registers
   * - ``reg_*``
     - none
     - four-phase handshake (see Register port)
     - -
   * - resets
     - none
     - at least 10 ns with the clock running (see Resets)
     - -

For example, the acquisition memory has 500 ps from the ``cap_out_*`` pins to its first register, that register's
setup included, with its ``mem_clk`` arriving when the block's registers do on average. The minimum of 0 ps gives it
nothing on the hold side, so it meets that register's hold with its own wire and buffers.

Receive lanes
-------------

The lanes are center-aligned DDR with a UI of 1,111 ps, so an ideal eye is open 555 ps either side of each clock edge.
The specification asks for data valid 300 ps either side at the pins. That leaves 255 ps either side for everything
outside the block: the ADC receive block's launch, its jitter and the difference in route delay between a lane and its
clock. The chip must route each band's nine lanes and its clock as a matched group, on the same layers, with the same
length and the same number of vias, so that the group's skew at the pins stays within what the ADC leaves of those
255 ps.

Inside the block the window is spent as below. The capture flops' setup and hold are the kit's tables at a slow input
slew, so those rows are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - From the window at the pins
     - Setup side (ps)
     - Hold side (ps)
   * - data valid either side of the edge
     - 300
     - 300
   * - clock uncertainty
     - 45
     - 8
   * - capture flop setup or hold at SS
     - about 40
     - about 40
   * - each lane's data-to-clock offset inside the block (budget)
     - 50
     - 50
   * - left for the corners
     - about 165
     - about 200

The lane offsets are built to the +/- 50 ps budget at SS and FF, with a spread under 40 ps across a band's lanes, and
the per-lane report measures them. The chip must not count on what is left inside the block, which covers the corners
and the estimates. Both bands' skew at the pins must also stay under one forwarded-clock period (2.2 ns), and the ADC
must launch both bands' frames together, because the slice pairs the bands' frames by the time they complete.

Resets
======

Each domain has its own asynchronous active-low reset, synchronized inside the block. A reset must be held at least 10
ns with its clock running. That covers four cycles of the slowest clock a reset crosses into, and if the forwarded
clocks ever run below 400 MHz, a reset must last four of their cycles instead. Every reset can be applied alone, in
any order and at any time, and the block recovers. At power-up the chip should assert all four with the clocks running
and release them together. A record is started only after all four are released.

Counting the domain clock's rising edges after a reset pin changes, with edge 1 the first, the logic is reset from
edge 3 after assertion, and edge 3 after release is the first that can accept a transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - From edge 3 after assertion
     - After release
   * - ``core_rst_n``
     - ``out_valid``, ``out_block_start`` and ``reg_ack`` are low, a record ends without a flush, any register access
       is aborted, both receive FIFOs flush, and the SRAM contents are kept
     - ``reg_req`` must be low through edge 2, and a request rising after it is executed. ``out_valid`` stays low
       until a new record produces output.
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - the band's lanes are dropped and its FIFO flushes on both sides, and an armed record ends with
       ``record_error``
     - the FIFO accepts words at most 4 ``core_clk`` cycles plus 4 rx cycles after release, and the band is used again
       only after a new start and four good frames
   * - ``mem_rst_n``
     - ``cap_out_valid`` is low and ``cap_in_valid`` is ignored, and the other domains carry on
     - a word presented at edge 1 or 2 is dropped, and a word presented at edge 3 is accepted and drives
       ``cap_out_*`` after edge 4

The capture bus is not affected by a core or rx reset. The forwarded clocks must keep running while their band's reset
is asserted, and after a core reset until the FIFOs have left their flush, because a band whose clock stops stays in
flush.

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

Scan
====

Every flop is on one of 16 chains, each inside one clock domain. The tester shifts with ``scan_mode`` and ``scan_en``
high and ``scan_clk`` at 100 MHz, and the longest chain sets the number of shift cycles per load. The forwarded-clock
chains start with their falling-edge capture flops, so each shift moves every bit by one place and no lockup latch is
needed. The chain record written by the stitch gives each chain's flops in order, and the table traces each
chain's ends to its pins in the routed layout.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Power
=====

The block has one supply and one ground, ``VDD`` and ``VSS``, whose pins are its M9 straps. The straps run north to
south in pairs, over M8 straps that run east to west at the same pitch.

.. include:: integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The specification holds static IR drop within 3% per rail at SS, 18.9 mV at 0.63 V. In a hierarchy the levels share
that limit, because their drops add. The block's own drop, from its M9 pins to its cells and SRAMs, was 1.54% (9.7
mV) on VDD and 1.78% (11.2 mV) on VSS in the release 1.4 sign-off (run record "Release 1.4"), with the activity of the
workload's streaming window, where blocks flow without pause. That leaves the chip 1.22% (7.7 mV) per rail from its
supply to the block's pins, at the same activity and corner. The block drew 40.15 mW at SS on that window, about 64
mA at 0.63 V, of which the ten SRAMs were 16.35 mW and the standard cells 23.80 mW (release 1.2 on the same window:
42.27 mW and 25.92 mW). The SRAM figures rest on their Liberty views and the specified 1.5 mW each, so the block's
power and drop are estimates. Over the whole workload, which streams for about a third of its run, release 1.2 drew
31.0 mW.

Hand-off views
==============

``make handoff`` builds every view from the routed database into ``build/handoff/``. Each view can also be built
alone by its path. Release 1.0's to 1.2's layouts are built from their own commits (README, section How to build).

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - File
     - Content
     - Command
   * - ``fde_slice.gds``
     - layout, merged with the standard cells and the SRAM macros
     - ``make build/handoff/fde_slice.gds``
   * - ``fde_slice.lef``
     - abstract: outline, pins, obstructions on every metal layer, supply pins on M9
     - ``make build/handoff/fde_slice.lef``
   * - ``fde_slice_ss.lib``, ``fde_slice_ff.lib``
     - late timing models of functional mode at SS (0.63 V, 100 C) and FF, each from a session with only that
       corner and mode
     - ``make build/handoff/fde_slice_ss.lib``, and the same for ``_ff``
   * - ``fde_slice_shift_ss.lib``, ``fde_slice_shift_ff.lib``
     - late timing models of shift mode at SS and FF
     - ``make build/handoff/fde_slice_shift_ss.lib``, and the same for ``_ff``
   * - ``*_early.lib`` beside each of the four
     - early view of the same model, for hold
     - built with its late view
   * - ``fde_slice.v``
     - routed netlist with the SRAMs as macro instances, without fill, tap and decap cells
     - ``make build/handoff/fde_slice.v``
   * - ``fde_slice.spef``
     - extracted parasitics of the routed block, one set for every corner
     - ``make build/handoff/fde_slice.spef``
   * - ``fde_slice_func.sdc``, ``fde_slice_shift.sdc``
     - the block's constraints in each mode, with the port budgets' reference registers named
     - ``make build/handoff/fde_slice_func.sdc``, and the same for ``_shift``
   * - ``fde_slice_lanes.txt``
     - per-lane data-to-clock arrival at the capture flops, at SS and FF
     - ``make build/handoff/fde_slice_lanes.txt``

``make check-model`` compares each view with the flat routed block, port group by port group, and in the release 1.4
run (run record "Release 1.4") every one of the 80 rows agreed within 2 ps, the largest difference being 1.6 ps (the
model pessimistic, ``reg_in`` setup at FF). Hold agrees within 1.0 ps, and within 0.1 ps on the optimistic side.
Setup stays up to 1.5 ps optimistic from the inputs at SS (``rxa`` lanes and ``cap_in``) and up to 1.3 ps to the
outputs (``cap_out``), so the chip keeps 1.5 ps of setup margin at the block's inputs and outputs when it times from
the views.

The Liberty views model the block from its ports and leave out the paths inside it. The chip reads each late view
with ``read_liberty -max`` and its early view with ``read_liberty -min``, and sets a derate of 1.0 on the block's
cell, because both views already carry the block's own 5% OCV. The views count port delays from the clock at the
block's pin, with the clock trees folded into the arcs. How they were written and how far they agree with the flat
block is in the run record "Hand-off views and their checks". For flat timing, the chip reads
the netlist and the SPEF instead. At each release the per-lane report is committed as ``runs/lanes_<commit>.txt``,
named by the commit of the layout it measures. For release 1.0 it is `runs/lanes_ec576a1.txt
<../runs/lanes_ec576a1.txt>`_ and for release 1.1 `runs/lanes_dd58a86.txt <../runs/lanes_dd58a86.txt>`_, which give
every lane's data-to-clock arrival at SS and FF. The ECO does not touch the receive lanes, and those two reports agree.
Release 1.2's to 1.4's lanes are routed anew, and their reports are named in their run records.
