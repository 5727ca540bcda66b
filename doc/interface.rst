=========================
fde_slice interface
=========================

The slice receives two bands of one channel on source-synchronous lanes at its north edge, returns one equalized 12-bit
stream at its east edge, passes the trigger unit's capture bus from west to east, and is controlled through an
asynchronous register port at its south edge. This document gives what each port and register does, fully enough to
verify the slice from. The arithmetic behind the output is in the plan.

Ports
=====

All inputs and outputs are single-ended and active high unless the name ends in ``_n``. Timing figures are at the
pins. Output and capture-bus delays count from the clock's mean arrival at the slice's registers.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - Port
     - Width
     - Dir
     - Clock
     - Timing and use
   * - ``rxa_clk``
     - 1
     - in
     - own
     - low band forwarded clock, 450 MHz (468 MHz in the capacity run), north
   * - ``rxa_data[7:0]``
     - 8
     - in
     - ``rxa_clk``, both edges
     - center-aligned DDR, UI 1,111 ps, valid from 300 ps before to 300 ps after each clock edge
   * - ``rxa_frame``
     - 1
     - in
     - ``rxa_clk``, both edges
     - as ``rxa_data``
   * - ``rxa_rst_n``
     - 1
     - in
     - async
     - low band receiver reset, at least 10 ns with ``rxa_clk`` running
   * - ``rxb_clk``, ``rxb_data[7:0]``, ``rxb_frame``, ``rxb_rst_n``
     - 1, 8, 1, 1
     - in
     - ``rxb_clk``
     - the high band, as band A
   * - ``out_sample[11:0]``
     - 12
     - out
     - ``core_clk``
     - equalized sample, two's complement, 450 ps output delay, east
   * - ``out_valid``
     - 1
     - out
     - ``core_clk``
     - ``out_sample`` carries a sample this cycle, 450 ps output delay
   * - ``out_block_start``
     - 1
     - out
     - ``core_clk``
     - with ``out_valid``, marks the first sample of a block, 450 ps output delay
   * - ``cap_in_data[255:0]``, ``cap_in_valid``
     - 256, 1
     - in
     - ``mem_clk``
     - capture bus from the trigger unit, 500 ps input delay, west
   * - ``cap_out_data[255:0]``, ``cap_out_valid``
     - 256, 1
     - out
     - ``mem_clk``
     - capture bus to acquisition memory, 500 ps output delay, east
   * - ``mem_clk``
     - 1
     - in
     - own
     - 1.0 GHz, memory subsystem PLL, west
   * - ``mem_rst_n``
     - 1
     - in
     - async
     - capture bus reset, at least 10 ns with ``mem_clk`` running
   * - ``reg_req``
     - 1
     - in
     - async
     - four-phase request, south
   * - ``reg_write``
     - 1
     - in
     - async
     - 1 for a write, stable from before ``reg_req`` rises until ``reg_ack`` rises
   * - ``reg_addr[9:0]``
     - 10
     - in
     - async
     - word address, stable as ``reg_write``
   * - ``reg_wdata[31:0]``
     - 32
     - in
     - async
     - write data, stable as ``reg_write``
   * - ``reg_ack``
     - 1
     - out
     - ``core_clk`` flop
     - four-phase acknowledge
   * - ``reg_rdata[31:0]``
     - 32
     - out
     - ``core_clk`` flops
     - read data, settled no later than ``reg_ack`` rises, held while ``reg_ack`` is high
   * - ``core_clk``
     - 1
     - in
     - own
     - 1.0 GHz, chip PLL, south
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, at least 10 ns with ``core_clk`` running
   * - ``scan_clk``
     - 1
     - in
     - own
     - 100 MHz, shift mode only, south
   * - ``scan_mode``, ``scan_en``
     - 1, 1
     - in
     - static
     - both low in functional mode, both high in shift mode. With ``scan_mode`` high and ``scan_en`` low,
       ``scan_clk`` clocks every domain and the register port and capture bus work at its rate, with ``reg_ack``
       and ``reg_rdata`` changing just after its rising edges. Records are not run so.
   * - ``scan_in[15:0]``
     - 16
     - in
     - ``scan_clk``
     - chain inputs, 2 ns input delay in shift. Chains 0 to 11 are on ``core_clk``, 12 and 13 on ``mem_clk``, 14
       on ``rxa_clk`` and 15 on ``rxb_clk``.
   * - ``scan_out[15:0]``
     - 16
     - out
     - ``scan_clk``
     - chain outputs, 2 ns output delay in shift

Receive lanes
=============

Each band's frame is 10 UI. Lane i carries sample ``8f+i`` of frame f, 10 bits in two's complement, most significant
bit in UI 0. The frame lane is 1 in UI 0 to 4 and 0 in UI 5 to 9. For example, lane 5 of frame 3 carries sample 29,
bit 9 in UI 0 down to bit 0 in UI 9. A frame may start on either clock edge. Both forwarded clocks have the same
frequency and an unknown phase. The slice pairs the bands by the time their frames complete, which needs the ADC to
launch both bands' frames together and the bands' skew at the pins to stay under one forwarded-clock period.

Equalized output
================

Output sample ``out[192n+m]`` (m = 0 to 191) of block n is the equalized stitch of both bands at record position
``192n+64+m``. With the calibration's 32-sample bulk delay it is centred on input sample ``192n+32+m``. With
calibration and weights of unit magnitude, and with the high band unrotated (block 0, or bands in phase at both
pilots), it is ``2(a+b)``, so its LSB is half an input LSB. Samples come in order, one per cycle with ``out_valid``
high. ``out_block_start`` is high with m = 0. A block has exactly 192 samples with ``out_valid`` high, but they need
not be on consecutive cycles, because the transforms release the end of a block only as the next block enters. Flush
blocks give no output. A record of N blocks gives exactly 192N samples.

``out_sample`` changes only with ``out_valid`` high. While ``out_valid`` is low it holds the last sample, and after a
core reset it is not specified until the first sample of the next record.

Capture bus
===========

The bus is two register stages on ``mem_clk``. A word sampled with ``cap_in_valid`` high at rising edge k drives
``cap_out_data`` and ``cap_out_valid`` after edge k+1, so the next stage samples it at edge k+2, two cycles later. The
data registers load only with a valid word, so ``cap_out_data`` holds the last valid word while ``cap_out_valid`` is
low, and it is not specified after ``mem_rst_n`` until the first valid word passes. The bus is independent of every
other domain.

Register port
=============

The port is an asynchronous four-phase handshake. A master performs one access at a time:

#. It sets ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and then raises ``reg_req``. These are
   stable at the pins before ``reg_req`` rises and stay so until ``reg_ack`` rises.
#. The slice synchronizes ``reg_req`` with two flops, samples the access on its rising edge, performs it, and raises
   ``reg_ack``. For a read, ``reg_rdata`` has settled no later than the edge that raises ``reg_ack``.
#. The master takes ``reg_rdata`` after it has synchronized ``reg_ack``, and drops ``reg_req``.
#. The slice drops ``reg_ack`` after it sees ``reg_req`` low. ``reg_rdata`` holds until then. The master starts the
   next access only after ``reg_ack`` is low.

After a write, ``reg_rdata`` is not specified. The time from ``reg_req`` rising to ``reg_ack`` rising is to be
measured.

A core reset aborts any access. The master must hold ``reg_req`` low from before ``core_rst_n`` falls until after the
second ``core_clk`` edge that follows its release. A request that rises after that edge is executed. After a core
reset the port executes a request only after it has seen ``reg_req`` low, so a request held high across the reset is
never executed. Its ``reg_ack`` stays low until ``reg_req`` has fallen, and the next rising edge starts a new access.
For a request that rises between the release and the second edge, the outcome is not specified, and it is either
executed or held off until ``reg_req`` falls and rises again. For an access aborted by the reset, whether a table
write took effect is not specified. Registers return to their reset values anyway.

Registers
=========

Addresses are word addresses. Reading an unlisted address returns 0, and a write to one is ignored. Both complete the
handshake. This table is release 1.1's. Release 1.0 has no saturation status, so there ``STATUS`` bits 8 and 9 read 0
and 0x00D is unlisted. Bits not listed in a register read as 0 and ignore writes. The tables are not reset, since a core
reset keeps the SRAM contents, and they hold no defined data after power-up.

.. list-table::
   :header-rows: 1
   :widths: 12 16 9 14 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] run
   * - 0x001
     - ``STATUS``
     - R, W1C
     - 0x00000000
     - [0] busy, [1] lock_a, [2] lock_b, [3] overflow_a, [4] overflow_b, [5] table_error, [6] record_error, [7] paired,
       [8] spectrum_clip, [9] output_clip
   * - 0x002
     - ``PILOT``
     - RW
     - 0x00006040
     - [7:0] PILOT1 (64), [15:8] PILOT2 (96)
   * - 0x003
     - ``SPAN_INV``
     - RW
     - 0x00000800
     - [15:0] ``round(65536/(PILOT2-PILOT1))``
   * - 0x004
     - ``LOOP``
     - RW
     - 0x00000003
     - [2:0] GAIN_SHIFT, loop gain ``2^-GAIN_SHIFT``
   * - 0x005
     - ``DELAY_LIMIT``
     - RW
     - 0x00001000
     - [14:0] clamp on ``SLOPE``, in 1/256 sample (4096 = 16 samples)
   * - 0x008
     - ``PHASE``
     - R
     - 0x00000000
     - [15:0] phase estimate at the pilots' midpoint
   * - 0x009
     - ``SLOPE``
     - R
     - 0x00000000
     - [15:0] delay estimate, signed, in 1/256 sample
   * - 0x00A
     - ``PAIR_OFFSET``
     - R
     - 0x00000000
     - [7:0] band-B frame completion minus band-A, signed core cycles. This is band B's frame end at the pins
       minus band A's, counting a frame that starts on a falling edge one UI later, within 2 cycles.
   * - 0x00B
     - ``FIRST_FRAME``
     - R
     - 0x00000000
     - [15:0] F0, band A's frame count of record sample 0. Frames are numbered from 0, the first to begin after
       the record is armed. A frame that begins at the pins after the start's ``reg_ack`` rises is counted, and one
       that began 20 ns or more before it is not. With idle lanes at the start, both bands lock on their frame 3 and
       F0 reads 4.
   * - 0x00C
     - ``BLOCK_COUNT``
     - R
     - 0x00000000
     - [15:0] blocks started in the current or last record, modulo 2^16
   * - 0x00D
     - ``CLIP_COUNT``
     - R
     - 0x00000000
     - [15:0] kept output samples at the limit, [31:16] blocks with at least one, both in the current or last record
       and stopping at 0xFFFF
   * - 0x00F
     - ``ID``
     - R
     - 0x46440001
     - [31:0] constant
   * - 0x100 to 0x13F
     - ``TWIDDLE_FFT``
     - RW when idle
     - none
     - entry ``addr - 0x100``: [27:14] COS, [13:0] SIN
   * - 0x140 to 0x17F
     - ``TWIDDLE_IFFT``
     - RW when idle
     - none
     - as ``TWIDDLE_FFT``, for the inverse FFT
   * - 0x200 to 0x3FF
     - ``CAL``
     - RW when idle
     - none
     - row ``addr[8:1]``, word ``addr[0]``, see below

Control
-------

Writing 1 to ``CTRL.run`` while ``busy`` is 0 starts a record. It clears ``PHASE``, ``SLOPE``, ``BLOCK_COUNT``,
``CLIP_COUNT``, ``PAIR_OFFSET``, ``FIRST_FRAME`` and ``paired``, and arms both deframers. It leaves the sticky bits
alone. Writing 0 stops the record. ``CTRL.run`` reads 1 from an accepted start until the record ends, by a stop or by a
``record_error``. ``PHASE`` and ``SLOPE`` keep their last values after the record, and ``PAIR_OFFSET``, ``FIRST_FRAME``,
``BLOCK_COUNT`` and ``CLIP_COUNT`` describe the last record until the next start.

``PILOT``, ``SPAN_INV``, ``LOOP`` and ``DELAY_LIMIT`` can be written at any time and read back at once. The engine
uses them while it runs, so software changes them only while ``busy`` is 0, and the output of a record in which they
changed is not specified. Software keeps ``1 <= PILOT1 < PILOT2 <= 127`` with ``PILOT2 - PILOT1 >= 2``, and
``DELAY_LIMIT`` at or below 8192, since the calibration kernel's half-width may be at most
``32 - DELAY_LIMIT/256`` samples. Outside these ranges the output is not specified.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - busy
     - live
     - 1 from an accepted start until the second flush block has passed, and the tables belong to the engine
   * - 1, 2
     - lock_a, lock_b
     - live
     - the band's deframer is locked. Lock is searched only while ``CTRL.run`` is 1, so both read 0 when no record is
       armed.
   * - 3, 4
     - overflow_a, overflow_b
     - sticky
     - the band's FIFO dropped a word. It shows within 4 ``core_clk`` cycles after the rx edge that dropped it.
   * - 5
     - table_error
     - sticky
     - a table access was refused because the slice was busy
   * - 6
     - record_error
     - sticky
     - a record ended because of an rx reset or a loss of lock while it was armed
   * - 7
     - paired
     - live
     - the current or last record is paired, so ``PAIR_OFFSET`` and ``FIRST_FRAME`` are valid. Cleared by a start.
   * - 8
     - spectrum_clip
     - sticky
     - a bin of a record block reached the limit of the word in the blender, see Saturation status
   * - 9
     - output_clip
     - sticky
     - a value of a record block reached the limit in the inverse FFT ahead of its last butterfly, or a kept output
       sample reached the limit of the output range, see Saturation status

Writing 1 to bits 3 to 6, 8 or 9 clears them, and writing 0 leaves them. Writes to bits 0 to 2 and 7 are ignored. Every
sticky bit and every live bit is 0 after a core reset. A read returns all bits as they stood in one core cycle.

Saturation status
-----------------

The calibration and the weights can add gain (up to almost 2.0 each), and the two bands can add in phase, so the
blender and the inverse FFT saturate by design. ``spectrum_clip``, ``output_clip`` and ``CLIP_COUNT`` tell software
that a record clipped and roughly how much, so that it can lower the calibration gain.

The limit of the word is +1023 or -1024 at ``WORD_BITS`` = 11, in the real or the imaginary part. The limit of the
output range is the two values of ``out_sample`` that those map to, +2046 and -2048. A value exactly at the limit
counts as a clip, whether a saturation made it or the arithmetic landed there. The values that are looked at are
these, each in both parts and in every slot of a record block:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bit
     - Values at the limit that set it
   * - spectrum_clip
     - the low and the high band's calibration products ``Lc`` and ``Hc``, the weighted products ``WL*Lc`` and
       ``WH*Hc``, the rotated high band, and the blender's output, which is the two-band sum, doubled for bins 1 to
       127
   * - output_clip
     - the output of every twiddle stage and every butterfly of the inverse FFT ahead of its last butterfly (ten
       stages, from the first butterfly of spans 1 and 2 to the twiddle and butterfly of span 64), and every kept
       output sample, positions 64 to 255 of the last butterfly's real part

The last butterfly's imaginary part is never kept, and neither are its positions 0 to 63, so a limit there is not
reported. A butterfly's value is looked at as it leaves the butterfly, after the +j rotation that the butterflies of
spans 1, 4, 16 and 64 apply to half of their differences. A difference whose imaginary part saturates at +1023 leaves
that rotation as -1023 in the real part, so that one saturation is not reported. The doubled sum stands for the sum
too, because a sum at the limit stays at the limit when doubled.

For example, an element (820, 820) turned by 45 degrees in a twiddle stage saturates there to +1023 and sets
``output_clip``, although no butterfly saturates. A butterfly that takes +1023 or -1024 in always gives a value at
the limit by exact arithmetic, except on the rotated branch above, so such a twiddle stage is seldom the only stage
at the limit.

``CLIP_COUNT[15:0]`` counts the kept samples at the limit of the output range, and ``CLIP_COUNT[31:16]`` the blocks
with at least one such sample. A block is counted with its first such sample. Each count stops at 0xFFFF. Both
counts belong to the current or last record: an accepted start clears them and leaves the sticky bits alone. The
two flush blocks that end a record are neither counted nor looked at, so they never set a bit.

Every value of a block has been looked at by the time the block's last kept sample (m = 191) drives
``out_sample``. A sample at the limit is counted, and a bit is set for a block, within 8 ``core_clk`` cycles after
that: a read whose access is sampled later returns it. Every event of a record therefore shows before ``busy``
falls. As for every register, a read of ``STATUS`` or ``CLIP_COUNT`` returns all bits as they stood in one core
cycle.

For example, a record of 10 blocks in which block 3 has 5 kept samples at +2046 and block 7 has one at -2048 ends
with ``CLIP_COUNT`` = 0x00020006 and ``output_clip`` set.

Tables
------

A twiddle word holds ``{COS[i], SIN[i]}`` for entry i, both unsigned 14-bit with 1.0 = 8192 and at most 8192 (1.0).
Above that the output is not specified. The word reads back with bits 31:28 zero. The canonical contents are
``COS[i] = round(cos(2 pi i/256)*8192)`` and ``SIN[i] = round(sin(2 pi i/256)*8192)`` for i = 0 to 63. Both tables
must be loaded before the first start.

A calibration row is 64 bits (CL.re [11:0], CL.im [23:12], CH.re [35:24], CH.im [47:36], WL [55:48], WH [63:56]).
The macro has no write mask, so the port keeps one 32-bit staging register. Writing word 0 (even address) only stores
``reg_wdata`` in the staging register. Writing word 1 (odd address) writes the whole row as
``{reg_wdata, staging}``. Reading word 0 returns row bits 31:0 and reading word 1 returns bits 63:32, both from the
macro, never from the staging register. The staging register is shared by all rows and is 0 after a core reset. Rows
0 to 128 are used by the engine, and rows 129 to 255 can be written and read but have no effect.

Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - input sample
     - 10-bit two's complement
   * - ``out_sample``
     - 12-bit two's complement, ``2(a+b)`` for unit gains and the high band unrotated (block 0, or bands in phase
       at both pilots)
   * - calibration CL, CH
     - signed 12-bit per component, 1.0 = 1024, range -2.0 to +1.999
   * - weights WL, WH
     - unsigned 8-bit, 1.0 = 128, range 0 to 1.992
   * - twiddle COS, SIN
     - unsigned 14-bit, 1.0 = 8192, at most 8192 (1.0), with the output not specified above that
   * - rotation phasor (internal)
     - signed 15-bit per component, 1.0 = 8192
   * - ``PHASE``
     - unsigned 16-bit angle, one turn = 65536, at bin ``(PILOT1+PILOT2)/2``
   * - ``SLOPE``, ``DELAY_LIMIT``
     - angle LSBs per bin, which is the delay in 1/256 sample. ``SLOPE`` is signed and positive advances the high
       band. ``DELAY_LIMIT`` is unsigned.
   * - ``SPAN_INV``
     - unsigned 16-bit, ``65536/(PILOT2-PILOT1)`` rounded
   * - ``PAIR_OFFSET``
     - signed 8-bit core cycles, within -5 to +5 once paired

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - table access (twiddle or calibration, read or write) while ``busy`` is 1
     - The handshake completes. A write changes nothing, a calibration word-0 write leaves the staging register
       alone, a read returns 0, and ``table_error`` is set.
   * - table access as ``busy`` falls
     - The order is free. The port decides on ``busy`` in the cycle it decodes the access, so the access is either
       refused as above or performed. ``table_error`` is set exactly when it had no effect. Software reads
       ``busy`` = 0 before it touches a table.
   * - sticky bit set in the cycle of its W1C write
     - The bit stays set. This holds for ``spectrum_clip`` and ``output_clip`` as for the others.
   * - status event in the cycle a read samples ``STATUS``
     - The order is free. The read shows the event or not, and the next read shows it.
   * - clipped sample in the cycle a read samples ``CLIP_COUNT``
     - The order is free. The read shows both counts before the sample or both after it, never one of each.
   * - start while a record's clip events are in flight
     - Cannot occur, because a start is accepted only with ``busy`` 0 and every event of a record shows before
       ``busy`` falls. The start clears ``CLIP_COUNT`` and leaves ``spectrum_clip`` and ``output_clip``.
   * - clip in a flush block
     - Not reported, and not counted.
   * - ``PHASE`` and ``SLOPE`` read during a record
     - Each read is consistent, but two reads can fall either side of an update. The pair is consistent once
       ``busy`` is 0.
   * - calibration word 0, then word 1
     - The row becomes ``{word 1, word 0}``.
   * - calibration word 1, then word 0
     - Word 1 writes the row with whatever the staging register held (the last word 0 written to any row since the
       core reset, or 0). Word 0 then only stages. The row is right only after word 1 is written again.
   * - start while idle
     - A record starts, as under Control.
   * - start while the record is armed or running
     - No effect.
   * - start while flushing (``busy`` 1, ``CTRL.run`` 0)
     - Ignored until idle. The write completes and is not remembered, ``CTRL.run`` stays 0, and no error bit is set.
       Software waits for ``busy`` = 0 and writes the start again.
   * - stop while a block is being assembled
     - The partly assembled block is dropped, blocks already started complete, two flush blocks follow, and
       ``busy`` falls. The output has 192 samples for each block counted in ``BLOCK_COUNT``, and the estimates do not
       move during the flush.
   * - stop in the cycle a block's last sample is written
     - The order is free. The block either starts, and is counted and output in full, or is dropped.
       ``BLOCK_COUNT`` after the flush tells which. A block's last sample is written at most 15 ns after it has
       arrived at the pins of both bands, with the forwarded clocks at 450 to 468 MHz.
   * - stop before the bands are paired
     - No block starts, the flush runs, and ``busy`` falls with ``BLOCK_COUNT`` 0.
   * - stop while idle or flushing
     - No effect.
   * - rx reset or loss of lock while a record is armed, including a start while a band's rx reset is held
     - ``record_error`` is set, ``CTRL.run`` reads 0, and the record ends as for a stop. The blocks that complete
       are looked at and counted, and the saturation status is otherwise left as it was.
   * - core reset during a record
     - The record ends without a flush, samples in flight are lost, and ``out_valid`` is low from the third
       ``core_clk`` edge.
   * - request held across a core reset
     - Not executed. See Register port.
   * - capture bus during a core or rx reset
     - Not affected. Words pass with their usual latency.

Resets at the ports
===================

Counting rising edges of the domain's clock after the reset pin changes, with edge 1 the first:

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Reset
     - From edge 3 after assertion
     - After release
   * - ``core_rst_n``
     - ``out_valid``, ``out_block_start`` and ``reg_ack`` are low, any access is aborted, and both FIFOs flush.
       ``spectrum_clip``, ``output_clip`` and ``CLIP_COUNT`` are 0, and a clip of a block in flight is lost.
     - Edges 1 and 2 still reset the logic. ``reg_req`` must be low through edge 2, and a request rising after it is
       executed. ``out_valid`` stays low until a new record produces output.
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - The band's lanes are dropped and its FIFO flushes on both sides.
     - The receiver leaves reset at edge 3, and its FIFO accepts words once the write side has left its flush, at
       most 4 ``core_clk`` cycles plus 4 rx clock cycles after the release. The band is used again only after a
       new start and four good frames. ``spectrum_clip``, ``output_clip`` and ``CLIP_COUNT`` are not reset.
   * - ``mem_rst_n``
     - ``cap_out_valid`` is low and ``cap_in_valid`` is ignored.
     - A word presented at edge 1 or 2 is dropped. A word presented at edge 3 is accepted and drives ``cap_out_*``
       after edge 4.

Performance
===========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Design value
     - Measured
   * - output rate, both bands at 720 MS/s
     - 720 MS/s (goal at least 719.5)
     - 719.93 MS/s over 13 blocks (bench run ``test=workload``)
   * - output rate, both bands at 748.8 MS/s
     - 748.8 MS/s (goal at least 748)
     - 748.88 MS/s in release 1.0 and 748.65 MS/s in release 1.1, whose bench reads ``CLIP_COUNT`` after each start,
       no sample lost (bench run ``test=capacity``)
   * - engine capacity
     - 192 samples per 256 ``core_clk`` cycles
     - to be measured
   * - block latency, last input sample at the pins to the block's first output
     - at most 966 ns with both bands at 720 MS/s
     - 963.5 to 964.2 ns (bench run ``test=workload``)
   * - register access, ``reg_req`` rising to ``reg_ack`` rising
     - 4 to 8 ``core_clk`` cycles
     - 6.7 ns (bench run ``test=workload``)
   * - ``reg_req`` falling to ``reg_ack`` falling
     - at most 4 ``core_clk`` cycles
     - not measured
   * - stop to idle, ``reg_ack`` of the stop to ``busy`` = 0
     - at most 1,140 ns
     - 1,110 ns (bench run ``test=workload``)
