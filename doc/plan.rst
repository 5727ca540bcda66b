=====================================
fde_slice specification and plan
=====================================

The slice
=========

Mustardseed-FDE is the band-stitching equalizer slice of a band-interleaved oscilloscope acquisition ASIC. The chip
carries 128 slices, 32 per input channel. Each slice takes a continuous segment of one channel's record in two bands,
the low band (band A, pins ``rxa_*``) and the down-mixed high band (band B, pins ``rxb_*``), each as 10-bit real
samples at 720 MS/s. It equalizes both bands in the frequency domain by overlap-save, with 256-point blocks that
overlap by 64 samples. Each band's bins are multiplied by the band's calibration transfer function and crossover
weight, the high band is rotated by a tracked phase and delay, and the two bands are summed. The slice returns one
12-bit real stream of 192 samples per block.

The overlap-save framing follows "Efficient Frequency Domain Chromatic Dispersion Compensation in a Coherent Polmux
QPSK-Receiver", section 2, where a block of N samples carries n-1 samples of the previous block and the first n-1
outputs are discarded. Its section 3 shows how an impulse response that reaches past that span wraps around the
block's edges, which is what the calibration's bulk delay and the delay clamp keep out of the kept outputs.
"Energy-Proportional Single-Carrier Frequency Domain Equalization for mmWave Wireless Communication", section III.B,
describes the same framing, with the error from the missing cyclic prefix confined to the discarded start of each
block.

Both bands travel as one complex stream, the low band as the real part and the high band as the imaginary part. One
forward FFT transforms both, and a separator splits the spectrum into each band's bins using the symmetry of a real
signal's spectrum. From the FFT output to the IFFT input the spectrum stays in bit-reversed order, so no reorder
buffer is needed. Because the output is real, the IFFT is fed the one-sided spectrum, so in bit-reversed order every
odd slot but slot 1 is zero and the blender needs one bin every two cycles.

The level is flat, in ASAP7, named ``fde_slice``, with ten SRAM macros and about 50,000 standard cells. The core clock
runs at 1.0 GHz and the engine takes one complex sample per cycle.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 54 20

   * - Unit
     - Clock
     - Function
     - Memories
   * - receiver (two)
     - rx
     - captures each lane on both edges, retimes the falling-edge bits, writes one 18-bit word per rx clock period
       into an 8-entry FIFO with Gray pointers
     -
   * - deframer (two)
     - core
     - reads the FIFO, finds the frame phase from the frame lane, turns five words into eight samples, reports lock
     -
   * - overlap assembly
     - core
     - pairs the bands' frames, writes two complex samples to a row, reads 256-sample blocks that overlap by 64,
       controls the record
     - ``fakeregfile_128x64``
   * - forward FFT
     - core
     - radix-2^2 single-path delay feedback, decimation in frequency, natural order in, bit-reversed order out
     - two ``fakeregfile_64x64``, one ``fakeram7_64x28``
   * - separator
     - core
     - ping-pong spectrum banks, forms each band's bins from X[k] and X[256-k]
     - two ``fakeram7_256x32``
   * - blender
     - core
     - calibration, crossover weights, rotation of the high band, sum
     - ``fakeram_256x64``
   * - pilot tracker
     - core
     - measures two pilot bins in both bands each block, updates phase and delay
     -
   * - inverse FFT
     - core
     - radix-2^2 single-path delay feedback, decimation in time, bit-reversed order in, natural order out
     - two ``fakeregfile_64x64``, one ``fakeram7_64x28``
   * - output stage
     - core
     - keeps the real part, drops the first 64 positions, scales and saturates to 12 bits
     -
   * - register port
     - core
     - synchronizes the four-phase request, holds the control registers, loads the tables
     -
   * - capture bus
     - mem
     - two register stages for the trigger unit's 256-bit bus, data gated by valid
     -

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 16 26

   * - Clock
     - Source and pin side
     - Rate
     - Uncertainty (setup, hold)
     - Drives
   * - ``core_clk``
     - chip PLL, south
     - 1.0 GHz
     - 30 ps, 8 ps
     - engine, register port, core side of both FIFOs, every SRAM
   * - ``rxa_clk``, ``rxb_clk``
     - forwarded with each band, north
     - 450 MHz, both edges
     - 45 ps, 8 ps
     - capture flops, retiming, write side of the band's FIFO
   * - ``mem_clk``
     - memory subsystem PLL, west at the bus
     - 1.0 GHz
     - 30 ps, 8 ps
     - the two capture-bus stages only
   * - ``scan_clk``
     - tester, south
     - 100 MHz
     - 50 ps, 8 ps
     - every flop, in shift mode only

All clocks are asynchronous to each other and none is generated inside the block, so the SDC clock names equal the
port names. Each functional clock passes a clock mux wrapper at its root that selects ``scan_clk`` while
``scan_mode`` is high. There are two modes, each with its own SDC: functional (``scan_mode`` and ``scan_en`` low)
and shift (both high). Capture mode is not required. With ``scan_mode`` high and ``scan_en`` low, ``scan_clk`` clocks
every domain, and the register port and capture bus work at its rate. The bench uses this to check the clock muxes,
but records are not run so.

Each domain has its own active-low reset pin, ``core_rst_n``, ``rxa_rst_n``, ``rxb_rst_n`` and ``mem_rst_n``. ASAP7
has no scan flop with an asynchronous reset, so each reset is synchronized in its domain by two flops and all logic
resets synchronously. Every clock gate's enable includes its domain's synchronized reset, so every flop gets clock
edges while its reset is asserted.

Numbers
=======

``W`` is the internal word length per component, the package parameter ``WORD_BITS``. It was 12 for the first
synthesis, may be 11 to 14, and is 11, the value whose cell count came nearest 50,000 (see Word length and scaling). All datapath values are two's complement. These operators are used throughout:

* ``sat_W(v)`` clamps v to [-2^(W-1), 2^(W-1)-1]. Every result stored in a W-bit field passes through it.
* ``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
* ``rnd(v, s) = (v + 2^(s-1)) >>> s`` for s of at least 1.
* An angle is 16 bits unsigned, one turn is 65536, and it wraps modulo 2^16. ``wrap16(v)`` is the signed 16-bit
  value of v modulo 2^16.
* ``bitrev8(p)`` reverses the eight bits of p.

Receivers and deframers
=======================

Each band has eight data lanes and a frame lane, center-aligned DDR against its forwarded clock, so UI n is centred
on clock edge n and a UI lasts 1,111 ps. A frame is 10 UI. Lane i carries sample ``8f+i`` of frame f, a 10-bit
two's complement value, most significant bit first. The frame lane is high for UI 0 to 4 of each frame and low for
UI 5 to 9. Eight lanes therefore deliver eight samples every five clock periods, which is 720 MS/s at 450 MHz.

The receiver captures every lane on both edges and retimes the falling-edge bits to the rising edge. Once per rx
clock period it writes an 18-bit word into its FIFO, holding for each of the nine lanes the two bits of that period
in time order. The FIFO has 8 entries and 4-bit Gray pointers. A write into a full FIFO drops the word and sets the
band's overflow flag, which reaches the core through a synchronizer.

The deframer rebuilds the UI stream and looks for a frame start, which is a 0 to 1 transition of the frame lane
followed by exactly five ones and five zeros. A frame can start on either edge, so the deframer realigns by one UI
when it starts on a falling edge. When a frame completes, the deframer emits the band's eight samples. It counts
the frames that begin after the record is armed, in 16 bits, saturating. It searches only while the record is armed.
It is locked after four consecutive frames with the pattern 1111100000, and it loses lock on the first frame with
any other pattern.

Overlap assembly and pairing
============================

Once both bands are locked, the overlap assembly measures the offset in core cycles between the next completion of a
band-A frame and the nearest completion of a band-B frame (B minus A, signed). It pairs each band-A frame with the
band-B frame that completes within 5 core cycles of it and holds that pairing for the whole record. Half a frame is
5.5 cycles, so exactly one band-B frame qualifies. Frames are numbered from 0, the first to begin after the record
is armed. The frame that completes a band's fourth good frame brings lock but is not itself paired, so with idle
lanes at the start and both bands' first frames within one forwarded-clock period, both lock on their frame 3 and F0
is 4. When a band-B frame completes 0 to 5 cycles before a band-A frame it is preferred over one completing after
it. The first paired band-A frame has frame count F0 and starts the record, so band-A sample ``8f+i`` and the paired
band-B sample become record sample ``s = 8(f-F0)+i``. F0 and the offset are readable as ``FIRST_FRAME`` and
``PAIR_OFFSET``. The pairing rests on the ADC launching both bands' frames together and on the bands' skew at the
pins staying under one forwarded-clock period.

Record sample s enters the engine as the complex value ``x[s] = a[s]*2^(W-11) + j*b[s]*2^(W-11)``, with a from band A
and b from band B. Block n is ``x[192n]`` to ``x[192n+255]``.

The buffer is one ``fakeregfile_128x64``. Record samples s and s+1, for even s, share row ``(s/2) mod 128`` as raw
10-bit values, in bits [9:0] a[s], [19:10] b[s], [29:20] a[s+1] and [39:30] b[s+1], with the rest written as zero.
A block starts when its last sample is written, and it is read one sample per cycle on 256 consecutive cycles. The
buffer holds exactly one block, and the next frame overwrites the block's first rows, so the read must start
within 3 cycles of the last row write. An assertion checks that no write hits a row that has not been read.

Forward FFT
===========

The forward FFT is a radix-2^2 single-path delay feedback pipeline with decimation in frequency. Let ``v[p]``, p = 0
to 255, be block n in stream order (``v[p] = x[192n+p]``). The transform is exactly this, per component where a value
is complex:

::

   for q in 0, 1, 2, 3:
       S1 = 2^(7-2q)
       S2 = 2^(6-2q)

       # BF2I, span S1
       for every p with (p & S1) == 0:
           a = v[p]
           b = v[p+S1]
           v[p] = sat_W(rnd(a + b, 1))
           v[p+S1] = sat_W(rnd(a - b, 1))

       # BF2II, span S2
       for every p with (p & S2) == 0:
           a = v[p]
           b = v[p+S2]
           if (p & S1) != 0:
               b = (b.im, -b.re)                  # times -j
           v[p] = sat_W(rnd(a + b, 1))
           v[p+S2] = sat_W(rnd(a - b, 1))

       # twiddle, after q = 0, 1 and 2 only
       if q < 3:
           for every p:
               n3 = p mod S2
               k1 = 1 if (p & S1) != 0 else 0
               k2 = 1 if (p & S2) != 0 else 0
               e = n3 * (k1 + 2*k2) * 4^q         # 0 to 189
               v[p] = TW(v[p], e)

   TW(x, e):
       c = e >> 6
       i = e & 63
       x = x times (-j)^c, exactly, one step being (re, im) -> (im, -re)
       re = sat_W(rnd(x.re*COS[i] + x.im*SIN[i], 13))
       im = sat_W(rnd(x.im*COS[i] - x.re*SIN[i], 13))

Stream position p then carries ``X[bitrev8(p)]/256`` up to rounding. ``COS[i] = round(cos(2 pi i/256)*8192)`` and
``SIN[i] = round(sin(2 pi i/256)*8192)`` for i = 0 to 63, so ``COS[0]`` is 8192 and no ties occur. For example,
q = 0 and p = 69 give n3 = 5, k1 = 0, k2 = 1 and e = 10.

The q = 0 twiddle (W256) reads the FFT's own twiddle table, a ``fakeram7_64x28`` loaded over the register port with
the word ``{COS[i], SIN[i]}`` in bits 27:14 and 13:0. A single-port table cannot also feed the q = 1 (W64, e a
multiple of 4) and q = 2 (W16, e a multiple of 16) multipliers, so those use constants in logic, computed by the same
formula. Each BF2I stage of span S has a latency of S valid samples, so block n's last outputs emerge only while
block n+1 enters. The delays of 128 and 64 are ``fakeregfile_64x64`` macros (the 128 delay packs two samples a row),
and the delays of 32 down to 1 are flops.

Separator
=========

The separator writes FFT output position p of spectrum n to address p of bank ``n mod 2``, as ``{im, re}`` in the low
2W bits. When a spectrum is complete it reads that bank on 256 consecutive cycles, whatever enters meanwhile, and
emits one slot per cycle with a fixed latency. The banks thus turn the FFT's output, which pauses whenever the input
pauses, into spectra of 256 consecutive slots, which fixes the pilot timing below.

Slot s carries bin ``k = bitrev8(s)`` for even s, bin 128 for s = 1, and no bin for odd s of 3 and above. In cycle 2m
the separator reads ``X[k]`` with ``k = bitrev8(2m)``, and in cycle 2m+1 it reads ``X[(256-k) mod 256]`` for m of 1
and above, or ``X[128]`` for m = 0. With ``Xk = X[k]`` and ``Xm = X[(256-k) mod 256]`` (``Xm = Xk`` for k = 0 and
128):

::

   L.re = sat_W(rnd(Xk.re + Xm.re, 1))
   L.im = sat_W(rnd(Xk.im - Xm.im, 1))
   H.re = sat_W(rnd(Xk.im + Xm.im, 1))
   H.im = sat_W(rnd(Xm.re - Xk.re, 1))

Slots 0 and 1 give bins 0 and 128, both from the reads of cycles 0 and 1. At those two bins L and H are real. For
example, slot 2 carries bin 64 and reads addresses 2 and 3, since ``bitrev8(192)`` is 3.

Blender
=======

The blender reads calibration row ``k(s)`` for every slot with a bin, which is rows 0 and 128 in slots 0 and 1 and then
one read every two cycles. A row of the ``fakeram_256x64`` holds:

=====  ======  =====================================================
Bits   Field   Format
=====  ======  =====================================================
11:0   CL.re   low-band calibration, signed 12-bit, 1.0 = 1024
23:12  CL.im   as above
35:24  CH.re   high-band calibration, signed 12-bit, 1.0 = 1024
47:36  CH.im   as above
55:48  WL      low-band crossover weight, unsigned 8-bit, 1.0 = 128
63:56  WH      high-band crossover weight, unsigned 8-bit, 1.0 = 128
=====  ======  =====================================================

Rows 0 to 128 are used. For a slot with a bin, with complex products computed as
``re = a.re*b.re - a.im*b.im`` and ``im = a.re*b.im + a.im*b.re`` before rounding:

::

   Lc = sat_W(rnd(L * CL, 10))
   Hc = sat_W(rnd(H * CH, 10))
   Lw = sat_W(rnd(Lc * WL, 7))            # each component times the weight
   Hw = sat_W(rnd(Hc * WH, 7))
   P  = phasor(theta(k))                  # pilot tracker section
   Hr = sat_W(rnd(Hw * P, 13))
   Y  = sat_W(Lw + Hr)
   Y' = sat_W(2*Y) for 1 <= k <= 127, Y for k = 0 and 128

A slot without a bin gives ``Y' = 0``. Slot s of Y' is IFFT input position s. The blender passes Lc and Hc of bins
``PILOT1`` and ``PILOT2`` of every block that is not a flush block to the pilot tracker, after calibration and before
weights and rotation, each tagged with its block number.

Both calibration functions carry a common bulk delay of 32 samples, that is, a factor ``exp(-j 2 pi k 32/256)`` in
every row. This centres the equalizer's kernel in the 64 discarded positions. The kernel may then reach at most
``32 - DELAY_LIMIT/256`` samples either side of its centre, 16 samples at the reset value of ``DELAY_LIMIT``, and
calibration data must keep to that half-width. The tracker section derives it.

Pilot tracker
=============

The tracker keeps two estimates, ``PHASE`` (an angle) and ``SLOPE`` (signed 16-bit, in angle LSBs per bin, which is
the delay in units of 1/256 sample). A positive ``SLOPE`` advances the high band. Both are cleared at record start and
by a core reset. The high band at bin k is rotated by

::

   theta(k) = (PHASE + (((2*k - PILOT1 - PILOT2) * SLOPE) >>> 1)) mod 2^16

so ``PHASE`` is the rotation at the midpoint of the two pilots, and an error in the delay does not move the rotation
there. The phasor is a 14-iteration CORDIC rotation in exact integer arithmetic, with x and y in 16 bits and the
result in 15 bits signed, 1.0 = 8192:

::

   A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

   phasor(theta):
       c = ((theta + 8192) >> 14) & 3
       z = wrap16(theta - c*16384)            # -8192 <= z < 8192
       x = 4975
       y = 0
       for i in 0 .. 13:
           if z >= 0:
               (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
           else:
               (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
       if c == 1: (x, y) = (-y, x)
       if c == 2: (x, y) = (-x, -y)
       if c == 3: (x, y) = (y, -x)
       return (x, y)

``A[i]`` is ``round(atan(2^-i)*65536/(2 pi))``, and 4975 is 8192 divided by the CORDIC gain. For every block that is
not a flush block, once both pilots' Lc and Hc are known, the tracker measures and updates:

::

   angle(re, im):                             # inputs 2W+2 bits, computed in 2W+4 bits
       if re < 0: (x, y, z) = (-re, -im, 32768)
       else:      (x, y, z) = (re, im, 0)
       for i in 0 .. 13:
           if y >= 0:
               (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
           else:
               (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
       return z mod 2^16

   C1 = Lc[PILOT1] * conj(Hc[PILOT1])         # exact
   C2 = Lc[PILOT2] * conj(Hc[PILOT2])
   m1 = angle(C1)
   m2 = angle(C2)
   d = wrap16(m2 - m1)
   mid = (m1 + (d >>> 1)) mod 2^16
   slope_meas = (d * SPAN_INV) >>> 16
   PHASE = (PHASE + (wrap16(mid - PHASE) >>> g)) mod 2^16
   SLOPE = clamp(SLOPE + ((slope_meas - SLOPE) >>> g), -DELAY_LIMIT, +DELAY_LIMIT)

g is ``GAIN_SHIFT``, and the slope difference is formed in 17 bits. Block n is rotated with the estimate that
includes blocks 0 to n-1, and block 0 with zero. Each estimate carries the number of the block it was measured on,
and the rotation stage takes the estimate of block n-1 at the first slot of block n, whatever the pilot bins and the
actual loop latency. Flush blocks neither update nor use an estimate.

``SLOPE`` is clamped in both directions because the wrap hurts at both ends of the kept span. Discarding 64 outputs
leaves room for kernel taps 0 to 64. With the bulk delay the kernel sits at 32 +/- h, and a tracked delay of t
samples moves it to 32 - t +/- h. An advance pushes taps below 0, and the last kept outputs then take samples from
the block's start. A retard pushes taps beyond 64, and the first kept outputs then take samples from the block's end.
Take taps 16 to 48 retarded by 24 samples. They become 40 to 72, and output 64 then needs input -8, which the
circular convolution replaces with sample 248. The result equals linear convolution only while ``|t| + h <= 32``, and
with ``|t| <= DELAY_LIMIT/256`` that gives the half-width allowed to calibration, ``h <= 32 - DELAY_LIMIT/256``.

The pilots measure the delay without ambiguity only while ``|d|`` stays under half a turn, that is, for delays under
``128/(PILOT2-PILOT1)`` samples, 4 samples at the reset pilots 64 and 96. Software picks the pilot span for the
delays it expects and writes ``SPAN_INV = round(65536/(PILOT2-PILOT1))``.

As an example, take pilots 95 and 105 (``SPAN_INV`` 6554), a true delay of 2.56 samples (655 LSB, 3.6 degrees per bin)
and bands in phase at bin 100. The pilots measure -3275 and +3275 as signed angles, so d = 6550, mid = 0 and
slope_meas = 655. From zero with g = 1, one block gives ``PHASE`` 0 and ``SLOPE`` 327. Bin 100 is already rotated
correctly, and the error at the pilots is 9 degrees. Had the phase been referenced to bin 0, the same step would have
rotated bin 100 by 180 degrees and cancelled the bands there.

Inverse FFT
===========

The inverse FFT is a radix-2^2 single-path delay feedback pipeline with decimation in time, bit-reversed order in,
natural order out, unscaled and with conjugate twiddles. With ``u[s] = Y'`` of slot s:

::

   for q in 3, 2, 1, 0:
       S1 = 2^(7-2q)
       S2 = 2^(6-2q)

       # twiddle, before q = 2, 1 and 0
       if q < 3:
           for every p:
               e = (p mod S2) * (k1 + 2*k2) * 4^q  # k1, k2 as in the forward FFT
               u[p] = TWI(u[p], e)

       # BF2II', span S2
       for every p with (p & S2) == 0:
           a = u[p]
           b = u[p+S2]
           u[p] = sat_W(a + b)
           dd = sat_W(a - b)
           if (p & S1) != 0:
               dd = (-dd.im, dd.re)               # times +j, after the saturation
           u[p+S2] = dd

       # BF2I', span S1
       for every p with (p & S1) == 0:
           a = u[p]
           b = u[p+S1]
           u[p] = sat_W(a + b)
           u[p+S1] = sat_W(a - b)

   TWI(x, e):
       c = e >> 6
       i = e & 63
       x = x times (+j)^c, exactly, one step being (re, im) -> (-im, re)
       re = sat_W(rnd(x.re*COS[i] - x.im*SIN[i], 13))
       im = sat_W(rnd(x.im*COS[i] + x.re*SIN[i], 13))

Output position p then carries ``sum over k of Y'[k] exp(+j 2 pi k p/256)`` up to rounding and saturation. In stream
order the spans are 1, 2, then the W16 twiddle, 4, 8, the W64 twiddle, 16, 32, the W256 twiddle from the IFFT's own
twiddle table, 64 and 128. The delays of 64 and 128 are ``fakeregfile_64x64`` macros.

Output stage
============

For IFFT positions p = 64 to 255 of a block that is not a flush block, the output stage drives

::

   r = u[p].re << (12-W)           for W <= 12
   r = rnd(u[p].re, W-12)          for W > 12
   out_sample = sat_12(r)

with ``out_valid`` high, and ``out_block_start`` high with position 64. Block n gives output samples
``out[192n+m]``, m = 0 to 191, from position ``64+m``. Flush blocks give nothing. The transforms release the end of a
block only as the next block enters, so ``out_valid`` can drop between samples of one block when the input pauses.

Record control
==============

Record control sits in the overlap assembly. Writing 1 to ``CTRL.run`` while the slice is idle starts a record: it
clears the estimates, the block numbers, ``BLOCK_COUNT`` and the pairing, and arms both deframers. A record is running
once both bands are locked and paired, and each completed block then starts through the engine.

Writing 0 to ``CTRL.run`` stops the record. No further block starts, blocks already started complete, and the
samples of a partly assembled block are dropped. Two flush blocks then follow through the engine, with zero data and
a flush tag beside their valid. A single-path delay feedback stage emits the second half of a block only while the
next block enters, so without them none of the last block's 192 samples would appear. The output stage and the
tracker ignore flush blocks, so every started block reaches the output and no estimate moves. The slice is busy from
the start until the last element of the second flush block has left the blender, plus 8 cycles. A record of N blocks
gives exactly 192N output samples.

A reset of either forwarded-clock domain, or a loss of lock of either band, while a record is armed ends the record in
the same way and sets the sticky ``record_error``. The band's deframer resets from its synchronized rx reset, and the
bands are paired again only on a new start. A FIFO overflow sets the band's sticky overflow bit. It does not end the
record by itself, but a dropped word shifts the frame lane by two UI and the next frame then breaks lock. The tables
(calibration and both twiddle tables) belong to the engine while the slice is busy, and a register access to them
then completes without effect and sets the sticky ``table_error``. The interface specification gives the register
behaviour in full.

Resets
======

Each domain can be reset alone. A reset must last at least 10 ns with its clock running, which covers four cycles of the
slowest clock that it crosses into.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - All core logic resets. ``out_valid`` and ``reg_ack`` go low, a record ends without a flush, the control
       registers take their reset values, the estimates go to zero and the sticky bits clear. SRAM contents are kept.
       Both FIFOs flush. A register access in progress is aborted.
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - The band's receiver resets and its FIFO flushes on both sides. The band's deframer resets from the synchronized
       rx reset. A record that is armed gets ``record_error`` and ends with the normal flush.
   * - ``mem_rst_n``
     - Both capture-bus valids clear, ``cap_out_valid`` goes low and ``cap_in_valid`` is ignored. The other domains
       carry on.

Counting the domain clock's rising edges after a reset pin changes, with edge 1 the first, the logic is reset at
edge 3 after assertion, and the registered outputs (``out_valid``, ``reg_ack``, ``cap_out_valid``) are low from
edge 3. After release, edges 1 and 2 still reset the logic and edge 3 is the first that can accept a transfer. The
interface specification states what each port does in those cycles.

FIFO flush handshake
--------------------

Each band's FIFO is flushed on both sides while either side is in reset. The write side (rx) holds its write pointer
at zero while its flush ``wflush`` is set, and the read side (core) holds its read pointer at zero while ``rflush`` is
set. The exit is ordered, the read side first and the write side last:

#. ``wflush`` is set by the rx reset or by the synchronized ``rflush``. ``rflush`` is set by the core reset or by the
   synchronized raw rx reset.
#. The read side leaves when the core reset is off, its copy of the rx reset is low, its copy of ``wflush`` is high
   and its copy of the write pointer reads zero.
#. The write side leaves when the rx reset is off and it has seen its copy of ``rflush`` high and then low since the
   flush began.

The write side keeps its pointer at zero until the read side has left, so the read side's condition cannot pass by
unseen, and the read side never leaves on a pointer that reads zero by chance. Each side waits only for an event that
the other holds until it happens, so neither waits on the other in a circle. After an rx reset alone, the write side
accepts words again at most 4 core_clk cycles plus 4 rx clock cycles after the release (about 13 ns at 450 MHz).

Word length and scaling
=======================

The input sits at half scale. A 10-bit sample times ``2^(W-11)`` spans ``+/-2^(W-2)``, so a complex input has a
magnitude of at most ``2^(W-2)*sqrt(2)``, below ``2^(W-1)``. Each forward butterfly scales by 1/2, so no butterfly
output is larger in magnitude than its larger input, and the twiddles have unit magnitude. The forward FFT therefore
never saturates, whatever the input, and the word does not grow along the pipeline. The eight stages together scale
by 1/256, which is the transform's own gain, so a full-scale tone in one band lands in its bin at about a quarter of
the word (511 at W = 12).

The inverse FFT is unscaled. The forward transform already took out the 1/256, so the unscaled inverse brings the
signal back to input scale, and its butterflies are exact additions that add no rounding noise. Only its twiddles
round. Its intermediate values are averages of modulated output samples, so they never exceed the largest output
magnitude. It saturates because the equalizer can add gain (calibration and weights up to almost 2.0) and two bands
can add in phase, and a clipped sum is far better than a wrapped one.

For calibration and weights of unit magnitude, and with the high band unrotated (block 0, or bands in phase at both
pilots), the output is ``out = 2(a + b)``, delayed by the bulk delay, in every allowed W, so the 12-bit output has
one bit more than a single band. One full-scale band reaches half the output range, and two full-scale bands in
phase reach it exactly. That is the headroom for the two-band sum. In the spectrum, one full-scale tone in one band
gives ``Y'`` at half the word, so the blender has the same factor of two before calibration gain eats into it.
Crossover weights normally sum to 1.0 at each bin, so the stitched signal keeps the scale of one band.

W trades rounding noise in the forward FFT against area, and the cell estimate below is for W = 12. After the first
synthesis W is set to the value whose cell count comes nearest 50,000. The counts were 48,371 cells at 11, 52,089 at
12, 54,859 at 13 and 58,842 at 14, so the slice is built at W = 11.

This word length limits accuracy. Halving at all eight forward butterflies leaves about 0.4 LSB of rounding noise in
every bin, and the unscaled inverse sums it over 128 doubled bins. Against an ideal floating-point stitch the
bit-exact output reaches about 21.5 dB on the workload case at W = 11, 27 dB at 12 and 38 dB at 14, about 6 dB for
each bit. A 10-bit converter delivers far more, so the word length, not the converter, sets the slice's noise floor.
The round-half-up ``rnd`` also leaves about +0.5 LSB in every bin, which the inverse turns into a small copy of the
equalizer kernel just after its taps. Realistic kernels, whose end taps are small, do not see it.

Throughput and the pilot loop
=============================

The engine takes 256 cycles per block and gives 192 outputs, 750 MS/s at 1 GHz. At 720 MS/s per band the 192 new
samples of a block arrive every 266.7 ns, which is 266.7 core cycles, so the engine waits about 11 cycles a block. The
workload run streams both bands at 720 MS/s and measures the output rate over at least 12 whole blocks. Twelve blocks
take 3,200 ns, and one core cycle of resolution at each end gives at least 2,304/3,202 ns, that is 719.55 MS/s, above
the goal of 719.5. A window of 10 blocks would fail a correct design at 719.46.

That run cannot see an engine slower than 256 cycles a block, since 262 cycles would still keep up. The capacity run
therefore streams both bands with 468 MHz forwarded clocks, which gives 748.8 MS/s and a block every 256.4 cycles, and
loses no sample only if the engine keeps to 256.4 cycles a block. Its goal is 748.

The FIFO depth follows from its round trip. A word written at time 0 is visible to the read side within 3 core cycles,
read within one more, and the read pointer is back at the write side within 3 rx cycles, about 10.7 ns in all. At
2.22 ns per word that is at most 5 words in flight as the write side sees them, so 8 entries leave 3 spare.

The pilot loop has 21 cycles from the last pilot bin leaving the separator to the updated estimate standing at the
rotation stage, including the calibration table read. The separator emits slot s of a spectrum exactly s cycles after
slot 0, and the next spectrum's slot 0 comes 256 cycles or more after this one's. The first point that uses the
estimate is the input of the theta computation, at a distance D from the separator output. The latest pilot is
bin 127 in slot 254, so the loop closes in the worst case when ``254 + 21 <= 256 + D``, which is D of at least 19.

As a worked example take pilots 125 and 127, in slots 190 and 254, with t0 the cycle in which slot 0 of block n
leaves the separator:

=========================================================  ======================
Event                                                      Cycle
=========================================================  ======================
bin 127 of block n leaves the separator                    t0 + 254
the estimate of block n stands at the rotation stage       t0 + 275 at the latest
slot 0 of block n+1 leaves the separator                   t0 + 256 at the earliest
theta of block n+1, slot 0, takes the estimate (D = 19)    t0 + 275
=========================================================  ======================

The case has no slack, so the tracker carries an assertion on the 21-cycle bound and the blender pipeline keeps
D at 19 or more, delaying the high band's data path to meet the phasor. With pilots 64 and 96 in slots 2 and 6 the
estimate stands by t0 + 27, but the block-number rule still applies it from block n+1. The planned split of the 21
cycles is 2 for the table read, 2 for calibration, 2 for the conjugate product, 7 for the vectoring CORDIC at two
iterations a cycle, 3 for the fit, 2 for the loop and clamp and 1 to hand over, 19 in all. Only the total is checked.
The fit forms the midpoint and the measured slope in two stages, low bytes and byte products first, since one stage
for both missed the clock at placement by 54 ps.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 26 24

   * - Wrapper
     - Macro
     - Count
     - Use
     - Size (um), pins
   * - ``fde_ram_overlap``
     - ``fakeregfile_128x64``
     - 1
     - overlap buffer, one read and one write port
     - 8.36 x 33.6, west edge, M4
   * - ``fde_ram_delay``
     - ``fakeregfile_64x64``
     - 4
     - FFT delays 128 and 64, IFFT delays 64 and 128
     - 8.36 x 28.0, west edge, M4
   * - ``fde_ram_spectrum``
     - ``fakeram7_256x32``
     - 2
     - separator banks, single port
     - 8.36 x 42.0, west edge, M4
   * - ``fde_ram_calibration``
     - ``fakeram_256x64``
     - 1
     - calibration rows, single port
     - 16.72 x 42.0, west edge, M4
   * - ``fde_ram_twiddle``
     - ``fakeram7_64x28``
     - 2
     - FFT and IFFT W256 twiddles, single port
     - 14.63 x 6.0, west edge, M4

Every macro sits behind a wrapper with its own simulation model, and every macro runs on ``core_clk``. Reads are
synchronous with one cycle of latency, and the read data is registered in the first flop after the macro. A
two-port read and write of one row in the same cycle returns the old data, and the design never relies on it. The
kit gives the macros typical views only, so paths through them carry a 10% derate and their timing figures are
estimates. Each SRAM is taken as 1.5 mW at 1 GHz for IR analysis. The kit's views carry clock-pin internal power of
their own (about 2.7 mW with one clock and 5.4 mW with two), and sign-off adds the 1.5 mW to it, so the first power
run must show what each SRAM draws. If that is more than 1.5 mW, sign-off gets run-time copies of the views without
internal power.

Size and floorplan
==================

Cell estimate
-------------

The estimate below is for W = 12 before scan insertion and is replaced by the first synthesis. Flops are counted from
the storage each unit needs, for example 63 complex words of flop delay lines per transform (1,512 flops).

=====================================  ======  ======
Unit                                   Flops   Cells
=====================================  ======  ======
receivers and FIFOs                       400   1,200
deframers                                 420   2,000
overlap assembly and record control       250   1,500
forward FFT                             2,300  12,500
separator                                 200   1,500
blender                                 1,600  13,500
pilot tracker                             350   3,500
inverse FFT                             2,300  12,000
output stage and register port            280   1,400
capture bus                               514     600
total                                   8,600  49,700
=====================================  ======  ======

A DFF (``DFFHQNx1``, 1.08 x 0.27 um) is 0.29 um2 and a scan flop (``SDFHx1``, 1.35 x 0.27 um) 0.36 um2. After the
scan swap the flops take about 3,100 um2, and the other 41,000 cells at about 0.095 um2 each take 3,900 um2, about
7,000 um2 in all. The ten macros take 2,797 um2: 280.9 for the overlap buffer, 4 x 234.1 for the delay lines,
2 x 351.1 for the banks, 702.2 for the calibration table and 2 x 87.8 for the twiddles.

Outline
-------

At 52% utilization, (7,000 + 2,797)/0.52 = 18,840 um2, which as a 2:1 rectangle is 194.1 by 97.1 um. This is
rounded to 3,600 sites by 360 rows, 194.4 by 97.2 um, which gives 51.8%. The first synthesis corrects the cell area
and the outline with it.

The capture bus takes a band along the south edge. Its 257 input pins (``cap_in_data`` and ``cap_in_valid``) sit on
the west edge inside the band, on M4 (pitch 0.048 um) and M6 (pitch 0.064 um). On every second track that is 18.2
pins per um, so the pins alone need 14.1 um. The band is set to 56 rows, 15.12 um. Its 315 M4 and 236 M6 tracks carry
the 257 bus wires at 47%, which leaves room for local wiring and the ``mem_clk`` trunk. Each stage is 257 scan flops
and 16 clock gates, 98 um2, which at 60% local density is a column about 11 um wide at its end of the band. With
repeaters every 60 um or so (three ``BUFx2`` per wire, 56 um2), the band holds about 250 um2 of cells. The band is
194.4 x 15.12 = 2,940 um2, kept free of engine logic, so the engine and macros fill the remaining 15,960 um2 at about
60%. The outline is checked against that after the first placement.

Above the band the engine flows west to east. The receivers sit at the west end of the north edge next to their pins,
each forwarded clock in the middle of its band's nine lanes. The macros stand in one row along the north edge in data
flow order (overlap, FFT, separator, calibration, IFFT), each oriented so that its pin edge faces its unit's logic.
Standing upright they are 104.5 um wide in all and at most 42 um tall, which leaves about 90 um of the north edge for
the receivers and the channels between macros. The output stage sits at the east end next to ``out_*``, and the
register port in the middle of the south side just above the band. Only the register port, scan, the resets and the
``core_clk`` trunk cross the band, on the vertical layers.

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails and straps up to M9, with M5
straps over the macros' M4 supply pins. Static IR drop must stay within 3% per rail at SS, 18.9 mV at 0.63 V. The
floorplan, pin placement, macro placement and grid are scripts that find their objects by query.

Clock trees and port budgets
============================

Every target holds at SS, 0.63 V, 100 C with 5% OCV, and hold is also met at FF. SLVT cells stay at or below 35% of
the cells.

``core_clk`` has an insertion of at most 350 ps and a skew of at most 80 ps, with its trunk from the south pin to the
middle of the engine. The SRAM clock pins hang on the register tree. ``mem_clk`` needs an insertion of 300 ps +/- 40 ps
to match the trigger unit and the memory controller, and a skew of at most 80 ps. Its trunk runs along the band to the
middle of the die and splits equally west and east, padded at the root to reach the target.

Sign-off holds every register on a port path within 50 ps (5% of 1 ns) of its clock's mean arrival at every corner,
which an 80 ps skew alone does not ensure. A west end at 262 ps and an east end spread to 338 ps meet both tree targets
and still leave a register 57 ps from the mean. The 514 bus registers and the ``core_clk`` registers at ``out_*`` are
therefore built to within 25 ps of their clock's mean at SS and at FF, half of the limit, so the difference between the
corners has room.

.. list-table:: Port budgets at 1 GHz, counted from the clock's mean arrival at the registers
   :header-rows: 1
   :widths: 22 26 52

   * - Ports
     - Constraint
     - What remains
   * - ``out_*``
     - output delay 450 ps
     - 1,000 - 30 - 450 - 25 = 495 ps for clock to output and the route to the east pins. With a 0 ps minimum delay a
       register 25 ps early may need a hold buffer at FF.
   * - ``cap_in_*``
     - input delay 500 ps
     - 1,000 - 30 - 500 - 25 = 445 ps less setup (about 40 ps for a scan flop at SS) for the route from the west
       pins. Hold needs about 35 ps of input path.
   * - ``cap_out_*``
     - output delay 500 ps
     - 445 ps for clock to output and the route to the east pins.
   * - bus, stage to stage
     - 1 ns
     - 1,000 - 30 - 50 = 920 ps for clock to output, about 175 um of repeated wire and setup.

Each forwarded clock has an insertion of at most 150 ps through a shallow tree of LVT or SLVT buffers, since RVT
alone comes to about 160 ps at SS, with its 18 capture flops on one branch. A lane's data is valid from 300 ps before
to 300 ps after each clock edge at the pins. Setup uncertainty takes 45 ps and the capture flop's setup up to about
40 ps at SS, which leaves about 215 ps on the setup side. Hold uncertainty takes 8 ps and the falling-edge flop's hold
up to about 40 ps, which leaves about 250 ps on the hold side. The specification holds each lane's data-to-clock
arrival difference at its capture flops to +/- 50 ps at SS and at FF, with a spread under 40 ps across a band's lanes,
so at least 165 ps remains on either side for what the corners move. The Liberty figures for the flops are from the
kit's tables at a slow input slew and are estimates until the layout is timed. A per-lane report at SS and FF records
the result.

Lanes are matched twice. After the tree is built, delay buffers (BUFx2, SLVT) go between each lane's port buffer and
its capture flops, a round at a time for all nine lanes of a band, until data and clock reach the flops together at SS
and FF on placement estimates. Routing then moves a band by several ps, so the ECO step matches again on the routed
design with its extracted parasitics, timing one corner per session.

The ECO changes Vt only. The band's capture branch buffer (BUFx6f, which clocks all 18 capture flops) and the first n
delay buffers of every lane can go from SLVT to LVT or RVT, and each choice is timed at SS and FF before one is made.
A swap keeps the cell's footprint and pins, so no wire moves, the extracted parasitics still hold and the timed effect
is the real one. A slower branch buffer delays the band's clock and lowers data minus clock, and slower lane buffers
raise it. Every lane of a band takes the same swap, so the spread stays as routed (about 2 ps). The hold ECO is then
timed on the design with the swaps.

The falling-edge flops get their clock through the branch inverter, about 13 ps after the rising-edge flops at SS and
5 ps after at FF, so a band's rise and fall centres cannot both sit at 0. The band centre, the mean of its 18 flops'
centres, is aimed at 0, and the choice taken is the one whose band centre is nearest 0 at the worse of SS and FF.
Within 0.5 ps of the best, fewer swapped cells win. For example, the routed rxa band of commit e31e7ac sat at +8.5 ps
at SS and -0.9 ps at FF. An LVT branch buffer delays its capture clocks by 5.0 ps at SS and 2.0 ps at FF, which puts
the band at +3.5 and -2.9 ps.

A slower Vt only adds delay, and it adds 2.5 to 3.3 times as much at SS as at FF. A band whose data lead the clock by
more at FF than at SS therefore gets only part of the way: rxb went from -1.9 and -5.8 ps to +1.4 and -4.7 ps. The
clock side reaches at most 13 ps at SS (an RVT branch buffer). A band that is off by more, or whose offset differs
between the corners by much more than the 4 to 10 ps seen so far, needs its delay buffers changed at the tree step.

Scan
====

Full scan uses 16 chains, each inside one clock domain: 12 on ``core_clk``, one on each forwarded clock and two on
``mem_clk``. The trees have different insertions (150 ps against 300 ps), so a chain that crossed domains would race in
shift. With about 7,700 core flops a core chain is near 640 flops, 6.4 us per load at 100 MHz. Falling-edge capture
flops lead their chain, so no lockup latch is needed. Clock gates take ``scan_en`` as their test enable, and no chain
ends on a synchronizer's first stage. In the RTL, ``scan_out`` is tied to zero and ``scan_in`` is not read until the
chains are stitched.

Flops are swapped to scan flops after the floorplan and stitched after the first global placement. That stitch fixes
which flops a chain holds: a domain's flops are cut into strips of equal count from west to east, one strip per
chain. The order inside a chain is set again once the clock trees are built, before any hold repair, because shift
hold at FF depends on the tree more than on the wire. A link between two flops on the same leaf net shares the whole
clock path, and before repair such links had a median hold slack of 23 ps in shift at FF. A link between leaves also
carries the skew between them (up to about 12 ps) and the 5% derate on the part of the two clock paths that is not
shared, so one in four of them fell under the 15 ps repair margin. The placement order, a snake over bands of four
rows, crossed leaves on 40% of its links.

The clock-tree step therefore walks each chain leaf by leaf, with the flops of a leaf in nearest-neighbour order. It
takes as the next leaf the one with the flop closest to the last flop, where each picosecond by which that leaf's
clock arrives later than the current leaf's counts as 2 um. A um of scan wire buys back about 1 ps of hold at FF, so
this leans the links between leaves towards later-to-earlier arrival without long detours. Falling-edge flops still
come first, and the chain's last flop is never a synchronizer's first stage. The step rewrites the chain record
(``build/flow/scan_chains.tsv``), and the shift simulation runs on the final netlist against that record. The run
record "Scan-link hold" gives the figures.

Verification
============

The reference model in ``model/`` is bit-exact to the arithmetic above, and the testbench checks the RTL and the
netlists against the vectors it writes. The bench runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``test=workload``
     - both bands at 720 MS/s, bit-exact, no sample lost, ``FIGURE output_msps`` over at least 12 blocks, the
       activity for power
   * - ``test=capacity``
     - both bands at 748.8 MS/s, no sample lost, ``FIGURE capacity_msps``
   * - ``test=registers``
     - every register, reset values, table access while busy and from the first read that shows the flush done,
       calibration word orders, both overflow bits with the core clock slowed below the forwarded clocks' word
       rate, an access in the first cycle after a core reset
   * - ``test=reset_core``, ``test=reset_rx``, ``test=reset_mem``
     - each reset alone, in mid-traffic and at its minimum width, then traffic from the first cycle that accepts it;
       the core reset also in an output pause and during a calibration read
   * - ``test=pilot``
     - delay and phase steps of both signs up to the clamp, pilots at the earliest and latest slots, and a pair whose
       second pilot leaves the separator first
   * - ``test=framing``
     - both lock orders, bands skewed up to one forwarded-clock period, frames on either edge, band B one frame
       ahead in count, a frame-lane disturbance, no lock after three good frames and lock on the fourth for each band;
       a bad frame on either band with frames on either edge, a partial first frame of one to four idle UIs, and
       a one-UI slip of either band's frames from falling to rising edges before lock, each with ``FIRST_FRAME``
       and the record's first sample (also ``test=lock_search``, ``test=partial_frame`` and ``test=frame_slip``
       alone)
   * - ``test=fullscale``
     - full-scale tones and DC and Nyquist content, saturation against the model
   * - ``test=stop_flush``
     - stop after N blocks gives 192N samples and unchanged estimates, a table access during the flush is refused,
       a start while running or flushing is ignored
   * - ``test=scan_clock``
     - ``scan_mode`` high with ``scan_en`` low: register and table access on ``scan_clk``, ``reg_ack`` only after its
       rising edges, the capture bus at its rate

The model's own tests in ``tests/model/`` cover the transforms with impulses and tones, and compare the slice with
linear convolution and with an ideal floating-point stitch at both delay limits. The tracker asserts its 21-cycle
bound (in the blender, which sees both ends of the loop) and the overlap buffer asserts that no write hits an unread row, in every run.

Hazards that the design review found in the design's mechanisms are kept as deliberate faults in
``tests/faults/``. The sign-off faults check plants each in a scratch copy of the project and its build and requires
the named check to fail.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Hazard
     - Fault
     - Caught by
     - Result
   * - R1, a clock gate's enable without its reset term
     - ``estimate_gate_without_reset.patch``, the tracker's estimate gate loses ``rst``
     - ``test=reset_core``
     - caught, ``PHASE`` reads 0x0416 after a core reset in mid-record
   * - R2, bands paired by frame index
     - ``pairing_by_frame_index.patch``, both frame queues take every frame once both bands are locked
     - ``test=framing``
     - caught by the record with band B one frame ahead in count. Without that record the bench passed.
   * - R17, the FIFO write side leaving its flush first
     - ``write_side_leaves_flush_first.patch``, the write side's flush follows its own reset only
     - ``test=reset_core``
     - caught, the bands never pair again after a core reset
   * - R8, a block rotated with its own estimate
     - ``estimate_on_own_block.patch``, the rotation reads the tracker's estimate, not the copy latched at slot 0
     - ``test=pilot``
     - caught, ``pilot_low`` differs from output 0 on, and eight other runs fail as well
   * - scan clock inverted at the ``rxb`` clock mux (mutant 26)
     - ``invert_rxb_scan_clock.py``, on the netlist that the scan-shift step reads
     - scan shift
     - caught, chain 15 fails with 358 of 736 bits wrong

The results are from the faults check at bc68185 (``signoff run signoff/fde_slice.toml --only faults``), which
caught all five. The shift simulation catches the scan fault only because it drives ``scan_in`` after the falling
edge (run record "Surviving mutants", section "Mutant 26 in the shift simulation").

Registers held in unpacked arrays are declared with descending ranges (``[7:0]``, not ``[0:7]``). The sign-off
register proof reads an upward array as a vector numbered from the other end, so ``stage_valid[1]`` of the netlist
met element 6 of the RTL there and the proof could not pair the CORDIC pipelines and the tracker's tags.

Release 1.1: saturation status
==============================

The calibration and the weights can add gain, and the two bands can add in phase, so the blender and the inverse
FFT saturate by design. Release 1.0 gives software no sign of it. Release 1.1 adds two sticky bits and a count
register, as the interface specification describes in its section Saturation status, so that software can tell
that a record clipped and roughly how much, and lower the calibration gain. The request came after the hand-off
of release 1.0, so the change is made as an ECO on 1.0's routed database, and the chip keeps 1.0's abstract.

Design
------

Flags are taken from registered values that are already saturated, with a compare against the limit of the word
(a value of ``+2^(W-1)-1`` has every bit below the sign set, one of ``-2^(W-1)`` every bit clear). Each compare is
qualified by its own stage's valid and not flush, because the stage registers hold their values through idle
cycles, slots without a bin and a core reset. Every flag flop is reset.

============================  ===================================================================================
Place                         Flags
============================  ===================================================================================
blender                       calibration products (both bands), weighted products (where they leave their delay
                              line for the rotation), rotated high band, and the output after the doubling; one
                              flop each, ORed into ``clip_event``
inverse FFT                   the outputs of streams 1 to 10, ahead of the last butterfly; one flop each, ORed
                              into ``clip_event``
output stage                  ``clip_sample`` for a kept sample at the limit of the output range, ``clip_block``
                              for the first such sample of a block
register port                 one relay flop for each of the four events, then ``fde_clip_status`` with the two
                              sticky bits and the two 16-bit counts
============================  ===================================================================================

The counts are made from the output stage's events alone, so a clipping bin that saturates in several stages
still counts each kept sample and each block once. A kept sample at the limit also sets ``output_clip``. The sample
drives ``out_sample`` at an edge t+1, ``clip_sample`` is set at the same edge, the relay at t+2, and the count and
the bit at t+3, well within the specification's 8 cycles. The flags of the blender and the inverse FFT reach their
bit four edges after the value is registered, at least about 128 cycles before the block's last kept sample leaves,
because the last butterfly releases position 255 only after 128 further inputs.

The read-data mux stays as it is. One stage is added at the D pins of the read-data register, which ORs
``CLIP_COUNT`` into a read of 0x00D and the sticky bits into bits 9 and 8 of a read of ``STATUS``, outside reset.
All new flops are on the free-running ``core_clk``. Synthesis of the patched RTL gives 57 more flops and 251 more
cells than release 1.0 (48,934 cells).

ECO method
----------

Release 1.0's RTL, constraints and layout scripts stayed as they were, so make rebuilt 1.0's routed database exactly.
The change to the RTL, the model and the bench was kept as three patches in ``eco/``, which make applies to a copy of
the sources in ``build/eco1/src`` (``make eco1-source``). The patched model writes the copy's vectors, and release
1.0's synthesis script synthesizes the copy (``make eco1-synth``).

The ECO stage (``make eco1-layout``) works on 1.0's routed database:

#. It copies the fan-in cones of the new registers from the new netlist. The registers keep their names, the copied
   gates and nets take the prefix ``eco_``, and the cones stop at registers, ports and constants of release 1.0.
#. It adds the read-data stage as AND-OR cells at the D pins of ``u_regport.reg_rdata``, with the selects of 0x001
   and 0x00D decoded from the access address.
#. It places each new cell at the centre of the pins it connects, with every old cell locked, and legalizes. Fill
   cells are taken out only where a new cell goes.
#. It hangs each new flop on the nearest leaf of the ungated ``core_clk`` tree, swaps it to a scan flop and links it
   between two flops of the nearest ``core_clk`` chain, so there are still 16 chains.
#. It repairs timing wherever the ECO moved it, in both modes at SS and FF with OCV, with only new cells sized or
   added. The new paths, the scan inputs that the new links feed, and old paths whose drivers took the new loads
   are repaired, the last by buffering the new loads at the old driver.
#. It routes the touched nets incrementally, fills again, and runs the flow's final steps for DEF, netlist and GDS.

The sign-off configuration ``signoff/fde_slice_eco1.toml`` includes the same locked limits and holds the ECO's
layout to 1.0's with a ``[frozen]`` table: ports, pins, pin order and outline, and placement and clock tree except
what the ECO adds. Its goals bound the cells added and removed and the nets routed again, from the trial ECO run
(run record "Release 1.1 ECO").

The ECO's scripts, patches and configuration stay in the history: commit 6cdca9a builds release 1.0's layout and
then the ECO on it (``make final eco1-layout``), and ``make earlier-releases`` does so in ``build/release/1.1``.

Release 1.2: rebuilt from the sources
=====================================

Release 1.1 exists only as patches on release 1.0's sources and an ECO on its routed database. The next jobs on
the block, power and area recovery first, start from sources that carry the released function, so release 1.2
folds the saturation status into the RTL, the model and the bench, and builds the block from them with release
1.0's floorplan, pin plan, constraints and flow settings. It changes no function and tunes nothing.

The sources are release 1.1's, so synthesis gives the netlist that the ECO copied its cones from, and the registers
pair one to one with 1.1's routed netlist. The outline follows from the cell area at 52% utilization
(``flow/floorplan.py``), and the 251 added cells leave the die at 212.76 x 106.38 um, so the pins, the SRAM row and
the supply grid are release 1.0's and the chip keeps the same abstract.

Three checks tie release 1.2 to the earlier ones:

- ``make check-lef`` holds the LEF equal to the one that release 1.0's layout gives.
- ``make equiv-release`` proves the routed netlist of 1.2 equal to release 1.1's routed ECO netlist with scan held
  off.
- The sign-off configuration keeps the ECO's planted faults, now as patches on the sources.

Releases 1.0 and 1.1 are built from commits ec576a1 and 6cdca9a (``mk/releases.mk``).


Release 1.3: power recovery
===========================

The chip carries 128 slices, so a milliwatt saved in one slice saves 128 mW in the acquisition ASIC. Release 1.3
lowers the standard-cell power of release 1.2 by layout work alone. The RTL, the testbench and its cases, the
pins and LEF, the floorplan, both SDC files and the locked limits are release 1.2's, and the routed netlist is
proved equal to release 1.2's with scan held off.

Power basis
-----------

The workload streams blocks for about a third of its run, and the chip spends its acquisition time streaming. The
sign-off power check therefore reads the window from the bench's ``stream_start_ns`` to its ``stream_end_ns``
(5,441 to 8,908 ns), and every before-and-after figure of this release is taken on that window. On it release 1.2
draws 42.27 mW, of which the SRAMs take 16.35 mW and the standard cells 25.92 mW. The clock network is 15.65 mW of
that (10.12 mW in the flops' clock pins, 5.19 mW in the tree), the logic 6.81 mW, the registers 2.61 mW, the hold
buffers 0.81 mW and the leakage 0.80 mW, 0.63 mW of it in SLVT cells (record "Power and area baseline of release
1.2", rerun on the window).

Changes are judged at the tree, global routing or the routed design with a power estimate in the flow's own
session (``make power-estimate``). It reads the workload's activity from release 1.2's sign-off power run, sorts the
cells into the baseline's groups, and on release 1.2's final layout it reads 1.0% above the baseline on the
standard cells (run record "Power estimate in the layout session").

Outline
-------

From this release the die (212.76 x 106.38 um) and the core are fixed inputs of the floorplan
(``FLOORPLAN_DIE`` and ``FLOORPLAN_CORE``). Sized from 52% of each netlist, a netlist some 45 um2 smaller would have
stepped the die down a row and changed the LEF, and one step up would pass the die-area limit. ``flow/floorplan.py``
stops when a netlist needs more than 52% of the fixed core. The netlist of this release takes 51.7%.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Class (1.2)
     - Cause
     - Fix
   * - hold buffers at SRAM inputs (1,499)
     - Every SRAM input has 50 ps of hold at every corner, and the SRAM clock pins arrived 14 to 25 ps after the
       registers that drive them.
     - Each SRAM's clock buffer is fed from higher in the ``core_clk`` tree, one tree level at a time, until its
       inputs keep 15 ps of hold at FF on the tree step's estimate (``SRAM_HOLD_TARGET``), as long as its clock leads
       the latest register by at most 60 ps at SS (``SRAM_CLOCK_LEAD``), which keeps the ``core_clk`` skew with the
       SRAM pins counted under 80 ps with 20 ps to spare for routing. A feeder next to the tree buffer drives the
       way to the SRAM, because a long stub on an upper tree net slowed every register under it by up to 65 ps at
       SS. The SRAM setup paths have at least 280 ps at SS and the read data 290 ps, so the advance costs them
       nothing that matters. The routed repair gives the few inputs that the lead leaves short their buffers.
   * - hold buffers at ``cap_in_*`` (1,066)
     - The input delay of 0 ps counts from the reference register, and the stage-1 flops' late arrival lies 28 ps
       behind it with no common path.
     - The kit's delay cells HB2 to HB4 (21, 30 and 41 ps at FF on a placed trial), one or two a pin, chosen at FF.
       Setup at SS keeps about 480 ps on these paths. The ``mem_clk`` tree is unchanged.
   * - hold buffers at scan and internal D pins (1,321)
     - A 15 ps repair margin at the tree step and at global routing, on top of the 10 ps of the routed repair, and
       shift-mode paths from the short receive trees into the core tree.
     - Hold is repaired once, on the routed design's extraction, to 4 ps. The flow read at most 2.7 ps more hold
       slack than sign-off at any endpoint under 30 ps on release 1.2, and two standard deviations round that up
       (run record "Hold correlation of release 1.2 and the routed repair margin"). Delay buffers on the scan
       input of the receive trees' root muxes, which the functional clocks do not pass, bring the receive
       registers to within 8 ps of the core tree in shift mode.
   * - SLVT leakage (0.63 mW)
     - Synthesis at SS uses SLVT freely, and the tree builder uses SLVT buffers.
     - After routing, SLVT cells go to RVT or LVT where every setup path through them keeps 25 ps at SS in the
       flow's timing (``VT_SETUP_MARGIN``), the 20 ps setup margin plus 5 ps for the difference to sign-off. Lane
       delay cells, capture branches, port buffers and the clock trees are left out by name and by trace (run
       record "Vt recovery on the routed layout of release 1.2"). The core and memory trees, whose insertion has
       room, take LVT buffers and gates by their own step, with insertion and skew measured. The receive trees stay
       SLVT to keep under 150 ps.
   * - flop and logic sizing
     - Setup repair after the tree sized all cells together for slack and area, and took flops and logic on paths
       that met to larger cells (152 flops at x4).
     - The repair after the tree changes only the cells of failing paths.

Estimates and goal
------------------

Each class is estimated from the before figures on the window: the hold buffers at the goals' counts 0.48 mW, half
of the SLVT leakage outside the clock and lane cells 0.19 mW, the core and memory trees in LVT 1.00 mW from the
Liberty's internal energy of LVT against SLVT buffers, and the x4 flops taken to x1 0.14 mW. Together that is 1.81
mW, 7.0% of 25.92 mW, so the goal in ``signoff/fde_slice.toml`` is standard-cell power on the window at most 24.10
mW, 7% below release 1.2's, with the total at most 40.46 mW (run record "Power recovery of release 1.3"). Cell area
stays at or under release 1.2's 8,920.7 um2.

Flops without a clock gate
--------------------------

1,205 flops have no clock gate. Their clock pins are measured on the window in the release record and left for a later
RTL job, which will judge each gate on the streaming window: a gate added to release 1.2's RTL would load registers
without reset during a core reset after flush blocks, a change of function that the equivalence with release 1.2
would report.
