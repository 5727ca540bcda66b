Surviving mutants of release 1.1
================================

Release 1.1 adds the saturation status to the slice: clip flags in the blender, the inverse FFT and the output
stage, the clip status block behind the register port, and the fields ``STATUS.spectrum_clip``,
``STATUS.output_clip`` and ``CLIP_COUNT``. The sign-off mutant check was run three times on the patched sources at
323732e, with the default draw and with ``--seed 1`` and ``--seed 2``.

=======  =====================  ==================  ======
Draw     All modules (bar 85%)  Control (bar 70%)   Result
=======  =====================  ==================  ======
default  25 of 30 (83.3%)       14 of 20 (70.0%)    FAIL
seed 1   26 of 30 (86.7%)       19 of 20 (95.0%)    pass
seed 2   22 of 30 (73.3%)       16 of 20 (80.0%)    FAIL
=======  =====================  ==================  ======

All 28 survivors were checked against the patched RTL and the interface specification. Two of them change what
the ports show for a legal stimulus, and the bench needs a test for each: mutant 2 of the default draw, a false
``output_clip``, and mutant 99 of the default draw, a missed one. Release 1.0's mutant 99 becomes visible through
the new flags, as the review expected. The other 26 change nothing at the ports. Fourteen of them are release
1.0's survivors, with the same reasons, and the new logic reads none of the signals they touch in a way that
changes that. The twelve survivors of the seed 2 draw are new and are set out below. Mutant 8 of that draw shows
only when the core falls behind a forwarded clock, which the specification's clocks rule out.

.. list-table::
   :header-rows: 1
   :widths: 7 10 41 42

   * - Mutant
     - Draw
     - Location and change
     - Outcome
   * - 2
     - default, all
     - ``fde_ifft.sv:35``, bit 7 of stream 9's imaginary part stuck at 1 in the positive limit compare of
       ``u_ifft.clip_flag[9]``
     - visible, needs a test: +895 (0x37F) is taken for the limit and sets ``output_clip``
   * - 12
     - default, all
     - ``fde_cordic_vector.sv:108``, ``rst`` stuck at 1 in the clock-gate enable of
       ``u_pilot_tracker.u_angle.stage[2]``
     - equivalent, as release 1.0's mutant 11
   * - 17
     - default, all
     - ``fde_pilot_tracker.sv:153``, ``tag_second[9]`` stuck at 1 in ``store_second``
     - equivalent, as release 1.0's mutant 15
   * - 27
     - default, all
     - ``fde_ram_calibration.sv:28``, ``read_pending`` loses its reset
     - equivalent, as release 1.0's mutant 25
   * - 28
     - default, all
     - ``fde_clock_mux.sv:9``, ``clk_scan`` inverted in the ``rxb`` clock mux
     - equivalent at the RTL's ports, as release 1.0's mutant 26 (the shift simulation catches it)
   * - 95
     - default, control
     - ``fde_ram_twiddle.sv:32``, ``~engine_step`` stuck at 1 in the ``stale`` update (FFT table)
     - equivalent, as release 1.0's mutant 95
   * - 99
     - default, control
     - ``fde_sdf_butterfly.sv:82``, ``previous_flush`` inverted in ``u_ifft.group[2].u_bf2i``
     - visible, needs a test: half of the last 32 differences of every block carry the flush tag, so the clip
       flags of streams 8 to 10 skip them
   * - 100
     - default, control
     - ``fde_sdf_butterfly.sv:202``, ``rst`` stuck at 0 in the output gate enable of ``u_ifft.group[2].u_bf2i``
     - equivalent, as release 1.0's mutant 100. ``clip_flag[8]`` reads the register only with ``valid[8]``.
   * - 104
     - default, control
     - ``fde_overlap.sv:64``, ``state == RECORD_IDLE`` stuck at 1 in ``start_accept``
     - equivalent, as release 1.0's mutant 104
   * - 105
     - default, control
     - ``fde_separator.sv:243``, ``rst`` inverted in the output gate enable
     - equivalent, as release 1.0's mutant 105. The new blender compares take each stage's own valid.
   * - 107
     - default, control
     - ``fde_blender.sv:287``, ``rst || record_start`` stuck at 0 for ``tap_started`` and ``tap_block``
     - equivalent at the ports, as release 1.0's mutant 107 (the RTL assertions catch it)
   * - 8
     - seed 1, all
     - ``fde_blender_delay.sv:24``, ``rst`` stuck at 1 in the clock-gate enable of
       ``u_blender.u_band_delay.stage[2]``
     - equivalent, as release 1.0's mutant 8 of seed 1
   * - 14
     - seed 1, all
     - ``fde_blender_angle.sv:33``, ``rst`` stuck at 0 in ``rst || record_start`` (``block_started``)
     - equivalent, as release 1.0's mutant 14 of seed 1
   * - 17
     - seed 1, all
     - ``fde_sdf_ram_delay.sv:47``, ``read_data[12]`` of the high element inverted in ``u_ifft.group[3].u_bf2i``
     - equivalent, as release 1.0's mutant 15 of seed 1. The output stage's limit compare reads the real part only.
   * - 19
     - seed 1, all
     - ``fde_cordic_vector.sv:41``, bit 0 of ``state.z - ANGLE[i]`` stuck at 0
     - equivalent, as release 1.0's mutant 17 of seed 1
   * - 103
     - seed 1, control
     - ``fde_blender.sv:287``, ``tap_started`` loads 0 instead of 1, so every ``tap_block`` is 0
     - equivalent at the ports, as release 1.0's mutant 103 (the RTL assertions catch it)
   * - 1
     - seed 2, all
     - ``fde_separator.sv:42``, sign of ``rounded`` stuck at 0 in the lower limit compare of ``halve`` for
       ``out_l_re``
     - equivalent, the lower limit cannot be passed
   * - 4
     - seed 2, all
     - ``fde_sdf_butterfly.sv:79``, ``position == SPAN`` stuck at 0 in ``leaving_first`` of ``u_ifft.group[3].u_bf2i``
     - equivalent, the output stage counts the same block positions without the first tag
   * - 8
     - seed 2, all
     - ``fde_rx_fifo.sv:90``, ``write_pointer[2]`` stuck at 0 in the entry 0 decode of ``u_rx_b.u_fifo``
     - equivalent within the specification's clocks, entry 0 is overwritten only with four words unread
   * - 18
     - seed 2, all
     - ``fde_blender_delay.sv:24``, ``rst`` stuck at 1 in the clock-gate enable of
       ``u_blender.u_band_delay.stage[3]``
     - equivalent, the stage loads more often and nothing reads the extra loads
   * - 23
     - seed 2, all
     - ``fde_capture_bus.sv:31``, ``cap_in_valid`` stuck at 1 in the west stage's clock-gate enable
     - equivalent, the east stage reads the west stage only after a valid word
   * - 26
     - seed 2, all
     - ``fde_ram_overlap.sv:32``, ``read_pending`` stuck at 1
     - equivalent, the macro's read data holds between reads, and reads are never back to back
   * - 27
     - seed 2, all
     - ``fde_pilot_tracker.sv:80``, ``tag_valid[2]`` stuck at 1
     - equivalent, the extra angle loads store the angle of the last pilot, which a pair would store anyway
   * - 29
     - seed 2, all
     - ``fde_ram_calibration.sv:36``, ``rst`` stuck at 1 in the read data gate enable
     - equivalent, the macro's read data holds between reads
   * - 90
     - seed 2, control
     - ``fde_overlap.sv:416``, ``!issue_flush`` stuck at 1 in ``ram_read_enable``
     - equivalent, flush rows are read but their samples are replaced by zeros
   * - 94
     - seed 2, control
     - ``fde_separator.sv:181``, the enable of ``tag_valid[4] <= tag_valid[3]`` stuck at 1, so ``tag_valid[4]``
       loses its reset
     - equivalent, ``tag_valid[3]`` is 0 from the first reset edge
   * - 104
     - seed 2, control
     - ``fde_pilot_tracker.sv:79``, ``rst`` stuck at 0 in ``rst || record_start`` for ``tag_valid``
     - equivalent, the pipeline empties during the reset, because ``pilot_valid`` resets
   * - 107
     - seed 2, control
     - ``fde_blender.sv:104``, ``slot_bin_valid[28]`` stuck at 1 in ``data_valid[28]``
     - equivalent, the extra loads of the weighted delay's last stage are not read

What was run
============

Each of the 28 mutants was written by hand into a scratch copy of the patched sources as ``make eco1-source``
builds them at 323732e (the RTL, model and bench patches have not changed since, up to 05f96c7). A plus argument
selects the mutant at run time, and each site prints the instance it takes effect in, so every mutant was checked
to act in exactly the instance that the mutant check
named. A monitor bound to ``fde_slice`` prints all output ports (``out_sample``, ``out_valid``,
``out_block_start``, ``cap_out_data``, ``cap_out_valid``, ``reg_ack``, ``reg_rdata``, ``scan_out``) whenever one
changes. The bench was built as the bench check builds it, with the same simulator options, and all twelve runs
were repeated for every mutant with flops initialized to zero and to ones. The unmutated copy was built both with
and without the mutant sites, and the two printouts are the same.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutants
     - Result (24 runs each, about 16,000 port changes a run)
   * - 2, 12, 17, 27, 28, 95, 99, 100, 104 and 105 of the default draw, 8, 14, 17 and 19 of seed 1, and 1, 4, 8,
       18, 26, 27, 29, 90, 94, 104 and 107 of seed 2
     - every printout the same as the unmutated one, line for line
   * - 107 of the default draw, 103 of seed 1
     - the same, with the RTL assertions reporting and the runs going on. The pilot-loop assertion fails in 7 and 10
       of the 12 runs, which the mutant check cannot see because it builds the design without assertions.
   * - 23 of seed 2
     - the same from 3 ns on. With flops at zero, ``cap_out_data`` changes at 2 ns, before the ``mem_clk`` reset
       has reached the capture bus.

The two mutants that need tests pass all runs as well, because no case places a value where they act (see
below). The case ``single_clip`` and the same-cycle clear test were added to the bench after the draws (cf7e379 and
c23cae4). In the model, ``single_clip`` reaches a limit in one kept output sample and nowhere in the ten stages,
and the imaginary part of its stream 9 stays below +200, so it catches neither of the two.

The check's text leaves the exact instance or iteration of three mutants open, and they were applied as follows.
Mutant 19 of seed 1 is in iteration 3, as in release 1.0. The same stuck bit changes nothing in iterations 1, 6,
8, 9, 10 and 12 either, since ``z`` is even after each of them. Mutants 27 and 94 of seed 2 were traced through
the mutant check's netlist to ``tag_valid[2]`` of the tracker (the CORDIC's ``in_valid``) and to ``tag_valid[4]``
of the separator. Mutant 8 of seed 2 was applied to entry 0, the only entry whose decode the synthesis makes a
reduction NOR of the three pointer bits.

Tests needed
============

Mutant 2
--------

``at_limit`` of stream 9's imaginary part reads bit 7 as 1, so the positive value 0x37F (+895) counts as +1023.
A record in which stream 9 takes +895 in the imaginary part of a valid data element, while nothing that the flags
look at reaches a limit, ends with ``output_clip`` set by the mutant and clear in the real design. The nearest case
is ``clip``, whose stream 9 imaginary part peaks at +887 to +913 in blocks 1 to 4 without taking +895, and that
record clips anyway. Among the cases that end with ``output_clip`` clear, ``rotation_clip`` gets no higher than
+544.

The model finds such a record with the construction of the clip cases, which gives every block and every first
frame the same values:

- band A a single tone in bin 32, amplitude 480, phase 0.8 rad (``periodic_band(length, 0, [(32, 480, 0.8)])``),
  band B silent
- unit rows except row 32 = ``CalibrationRow(1912, 0, 1024, 0, 128, 128)`` (``CL`` about 1.867), default settings

For first frames 4 to 11 and blocks 0 to 2, ``fft_inverse(..., stages=stages)`` gives ``stages[8][p][1] == 895``
at p = 1, 9, 17 and so on up to 57. No value in the ten stages is at a limit, the blender has none, and no sample
is kept at the output limit. The expected status is all zero (``spectrum_clip`` 0, ``output_clip`` 0,
``CLIP_COUNT`` 0), which the bench would read after the record as it does for the other clip cases. The mutant
sets ``output_clip``.

Mutant 99
---------

This is release 1.0's mutant 99. The register toggles at every edge while it holds, and the tag is read for input
positions 0 to 31 of the next block, at which the previous block's last 32 differences leave the span-32
butterfly. As shown for release 1.0, the tag is right at odd positions and inverted at even positions. In release
1.0 these elements were later dropped by the output stage. Release 1.1 looks at them on their way, because the
clip flags of streams 8, 9 and 10 skip elements tagged as flush. In a data block the mutant therefore hides a limit
at these model positions (``stages`` index, element position):

=============================  =====================================
Stream (``stages`` index)      Element positions the mutant hides
=============================  =====================================
8, span-32 butterfly (7)       224, 226 and so on up to 254
9, last twiddle (8)            224, 226 and so on up to 254
10, span-64 butterfly (9)      160, 162 and so on up to 190 (sums)
=============================  =====================================

The other direction needs a flush block with a value at the limit, which cannot happen, because flush blocks
carry zeros. A test therefore needs a record whose values reach a limit only at those positions. The real design then
sets ``output_clip`` and the mutant leaves it clear. ``fullscale`` reaches a limit there in blocks 2, 3, 5, 6, 8
and 9, but with 160 to 460 other values at a limit in every block.

The clip cases cannot reach these positions. Positions 224 to 254 of streams 8 and 9 depend only on slots 192 to
255, and the sums of stream 10 only on slots 128 to 255, because the stages ahead mix only within groups of 64 and
128 slots. The bins of the clip cases (multiples of 32) sit in slots 0 to 6. Slots 128 to 255 carry the odd bins,
whose tones turn from block to block and from one first frame to the next, so a status that holds for every
candidate first frame is hard to build. The model
shows that single blocks exist. With a tone in bin 3 (amplitude 480, phase 0, row 3 =
``CalibrationRow(1924, 0, 1024, 0, 144, 128)``, band B silent), block 1 at first frame 4 has exactly one value at
the limit, ``stages[9][182]``, and nothing else anywhere. Blocks 0 and 2 of that record do clip elsewhere, though.
A search over single tones of amplitude 480 in bins 3, 11, 19 and so on up to 123, with six phases, ``CL`` from
1.66 to 1.99 and ``WL`` 1.125, found no three-block record that stays clean in every block for any one first
frame. A test for this mutant therefore needs either a
spectrum built for one first frame, with the bench checking ``output_clip`` against the first frame that the
slice reports in ``FIRST_FRAME``, or a record short enough to contain just such a block. This is still open.

Reasons
=======

The reasons for the fourteen equivalent survivors that release 1.0 already had are in the run record Surviving
mutants, section Reasons, under the release 1.0 numbers given in the table. They hold for the patched RTL. The
new clip compares read the blender's stage values, the inverse FFT's streams and the output stage's input only in cycles
with their own valid and flush tags, and never in the registers that those mutants load more often. The reasons
for the twelve new mutants of the seed 2 draw follow.

Mutant 1 (seed 2)
-----------------

``halve`` takes the sum of two W-bit words (lines 255 to 258), so its value lies between -2^W and 2^W - 2 and
``rounded`` is at least -2^(W-1). The lower limit branch (line 42) can never be taken, with or without the mutant.

Mutant 4 (seed 2)
-----------------

The output stage is the only reader of the last butterfly's ``first`` tag (``fde_output.sv`` line 26). Without it,
``position`` comes from ``next_position``, which counts every valid element modulo 256 from 0 after a reset. The
last butterfly emits whole blocks of 256 valid elements, because the IFFT takes every block as 256 consecutive
slots and the first 128 outputs after a reset are not valid (``started`` is 0). So every valid element meets the
same position in both designs, and ``keep``, the samples and the clip flags of the output stage are unchanged.

Mutant 8 (seed 2)
-----------------

With bit 2 dropped, entry 0 is also written when the write pointer is at entry 4. This changes a word only if the
word at entry 0 is still unread when entry 4 is written, which means four words are waiting. At the
specification's clocks the core side takes every word two synchronizer stages and one read after its write, a few
``core_clk`` cycles, while the next four words need 8.9 ns to arrive. The ``registers`` run, which slows
``core_clk`` until the FIFO overflows, shows the same ports with the mutant. A core clock slower than the forwarded
clocks' word rate could show the mutant as a wrong band B sample, but the specification does not allow one.

Mutant 18 (seed 2)
------------------

This is the case of mutant 8 of seed 1 one stage further on. Stage 3 of the band delay is read only by the
calibration multipliers with ``data_valid[3]`` (``fde_blender.sv`` lines 240 and 258). An edge with
``data_valid[3]`` high follows one with ``data_valid[2]`` high, at which stage 3 loaded in both designs, and the
extra loads are replaced before they are read.

Mutant 23 (seed 2)
------------------

The west stage now loads ``cap_in_data`` at every ``mem_clk`` edge. The east stage loads from it only at an edge
with ``stage1_valid`` high (lines 41 to 50). ``stage1_valid`` is high only after an edge with ``cap_in_valid``
high, at which the west stage loaded the same word in both designs. The only difference seen in simulation is at
2 ns with flops at zero, before the reset has reached the capture bus.

Mutant 26 (seed 2)
------------------

The read data register now loads at every edge, not only the one after a read. The macro model's read data
changes only at a read (``fakeregfile_128x64``). ``issue`` sets ``read_phase``, which blocks the next issue
(``fde_overlap.sv`` lines 361 and 372), so reads are at least two cycles apart. The row's two samples are taken
in the two cycles after the load (``stage_valid[3]`` and ``stage_valid[4]``), and the extra load in between
reloads the same row.

Mutant 27 (seed 2)
------------------

With ``tag_valid[2]`` always 1, the CORDIC runs in every cycle and ``tag_valid[3]`` to ``tag_valid[9]`` are high
outside a reset or start, so ``store_first`` or ``store_second`` loads an angle in every cycle (lines 151 to 153).
The CORDIC's input register ``cross_re``/``cross_im`` still loads only with ``tag_valid[1]``, so between pilots
the CORDIC computes the angle of the last pilot again, and ``angle`` at every cycle is the angle of the last pilot
whose angle has come out, as in the real design. ``measure`` needs ``tag_completes[9]``, which only a completing
pilot sets. Before such a measurement the other pilot of the same block has passed, and every later extra load
stores its angle again, so ``angle_first`` and ``angle_second`` hold the same value at the measurement in both
designs.

Mutant 29 (seed 2)
------------------

The calibration table's read data register now loads at every edge. The macro model (``fakeram_256x64``) changes
its read data only at a read, after which both designs load it, so the extra loads reload the same word.

Mutant 90 (seed 2)
------------------

The overlap buffer is now also read for flush blocks. The samples of those rows are replaced by zeros as they
leave (``sample_flush``, ``fde_overlap.sv`` line 497), and every data row is read again before it is used, so only
the macro's activity changes.

Mutant 94 (seed 2)
------------------

The enable of the last assignment to ``tag_valid[4]`` stays high in reset, so the register takes ``tag_valid[3]``
instead of 0. ``tag_valid[3]`` is 0 after the first reset edge, so from the second edge on both designs hold 0.
A core reset lasts at least 10 cycles.

Mutant 104 (seed 2)
-------------------

Without ``rst`` the tag pipeline keeps shifting during a reset. ``pilot_valid`` resets (``fde_blender.sv``
line 298), so ten reset edges clear it and all nine stages behind it. A core reset of the specification's minimum
of 10 ns gives ten edges with the synchronized reset high, so the margin is nil, and a shorter reset could let a
pilot that was in flight complete a measurement after the reset. A start still clears the stages.

Mutant 107 (seed 2)
-------------------

``data_valid[28]`` also goes high for slots without a bin, and that bit only enables the last stage of the
weighted-product delay line (``fde_blender.sv`` line 383). Its output ``waiting_*`` is read by the rotation, the
next delay line and ``weighted_clip``, all with ``data_valid[29]``. A slot without a bin reaches stage 29 with
``data_valid[29]`` low, and the next slot with a bin reloads the stage as it passes stage 28.

Tests added for mutants 2 and 99
--------------------------------

Two cases were added to ``test=clip`` after this review, both generated by the patched model:

- ``near_limit`` (3 blocks, bins 0, 64 and 128 only) holds every stream from 2 to 10 at exactly zero and the four
  values -896+767j, -768+959j, -960+511j and -512+895j, so stream 9's imaginary part is +895 in every block while
  nothing reaches the limit. Both bits and ``CLIP_COUNT`` must stay 0. Mutant 2, applied by hand to a scratch copy,
  failed the run (``near_limit: STATUS 0x00000280, the model gives spectrum_clip 0 and output_clip 0``), and the
  clean copy passed. The case hits 8 of the 20 one-bit-off patterns (bits 6 to 9 of the negative real and positive
  imaginary limits), so stuck bits 0 to 5 of the compares are still reached by no case.
- ``flush_tag`` (one block, a bin-3 tone) has exactly one value at the limit, at stream 10 position 182, where the
  analysis above shows that mutant 99 hides it. The clean design sets ``output_clip`` and the bench checks it.
  Mutant 99, applied by hand to a scratch copy of the patched RTL at 6cdca9a (the register toggles while it holds
  and ``leaving_flush`` reads it inverted, in ``u_ifft.group[2].u_bf2i`` only), failed ``test=clip``::

    MUTANT 99 active in fde_tb.dut.u_ifft.group[2].u_bf2i
    ERROR: 71643.610 ns: flush_tag: STATUS 0x00000080, the model gives spectrum_clip 0 and output_clip 1
    BENCH FAIL: 1 errors

The default draw run again with ``near_limit`` in the bench (``signoff run signoff/fde_slice_eco1.toml --only
mutants --out build/signoff/eco1-mutants-default2``, before ``flush_tag`` was added) passed::

  PASS  mutants      2 of 2 items passed, 855 s
  all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
  control pass 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

The seed 2 draw stays under its bar (22 of 30), because its eight survivors over all modules change nothing at the
ports. Those mutants cannot be caught by any test, so the draw stays failed and is listed as open.
