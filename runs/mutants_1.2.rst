Limit compares, faults and mutant draws after release 1.1
=========================================================

The saturation status of release 1.1 rests on limit compares in three places: the blender's stage values, the
inverse FFT's ten streams ahead of its last butterfly, and the output stage. The review of the release found that
the case ``near_limit`` put values one LSB off the limit in only 8 of the 20 patterns that a compare can be off by,
that no case reached stuck bits 0 to 5 of those compares, and that a calibration-product flag raised without its
valid was not caught. This record covers the cases added for that, the faults planted against them and the three
mutant draws on the sources at ad915db.

What a compare reads
====================

The blender and the inverse FFT use the same function on every value, and the output stage has its own form:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Compare
     - RTL
     - Inputs
   * - blender, ``at_limit``
     - ``value[W-1] ? value[W-2:0] == '0 : &value[W-2:0]``
     - ``calibrated_l_re``, ``_l_im``, ``_h_re``, ``_h_im``; ``waiting_l_re``, ``_l_im``, ``_h_re``, ``_h_im``
       (the weighted products); ``rotated_re``, ``_im``; ``out_re``, ``out_im`` (the sum)
   * - inverse FFT, ``at_limit``
     - the same
     - ``re[s]`` and ``im[s]`` of streams 1 to 10
   * - output stage, ``limit_hit``
     - ``in_re[W-2:0] == {(W - 1){~in_re[W-1]}}``
     - ``in_re`` of stream 11 at kept positions

Each compare reads all 11 bits of its value. Bit 10 picks the limit, and bits 0 to 9 are compared with all
ones (+1023) or all zeros (-1024). A value one LSB off the limit in bit k is therefore 1023 - 2^k or -1024 + 2^k,
10 bits on each sign, 20 patterns per input and 660 over the 33 inputs. Such a value catches a compare that reads
bit k stuck at the limit's value. A flip of bit 10 gives 0 or -1 instead. Every input takes 0 in the records
below, and 14 of the 33 take -1 there. The other cases were not counted for -1.

The limit_bits cases
====================

Four records, ``limit_bits_1`` to ``limit_bits_4`` (33, 28, 18 and 9 blocks), reach all 660 patterns. They rest
on three choices:

- Only calibration row 0 is set, so every product and sum outside bin 0 is zero, and the inverse FFT of a block
  is bin 0's sum Y0 at every position of every stream. Streams 1 to 10 and the kept output samples then all see
  Y0, in both parts.
- The pilot bins carry nothing, so both measure the angle of a zero vector (18181), and with a loop gain shift
  of 0 the rotation is 0 in block 0 and 18181 in every later block.
- Each band is a DC level that steps once per block, 64 samples into it at F0 4, the frame that the bench
  pairs. Bin 0 of a block then depends only on the two levels around its step.

A calibrated product above +922 or below -922 can only come from bin 0 or 128, since a 10-bit band gives at most 326
at any other bin and a row multiplies by at most 2.83. Each band has room for one such value a block, so an input's
18 patterns of bits 0 to 8 take a block each, and the records need at least 18 blocks between them.
``model/limit_levels.py`` chose row 0 of each record and the levels block by block: each block takes the level pair
that reaches the most patterns not yet reached, with no value at or past a limit anywhere, and steps towards the
next useful pair where none is in reach. Running it gives the table in the file again (59 s), and it ends with 240
of 240 (value, pattern) pairs of bin 0.

``tests/model/test_clip.py`` (``test_limit_bits_cases``) checks the records with the whole model at F0 4: every
block's clip status is clear, the clip file of each record is all zero, and every one of the 33 inputs reaches
all 20 patterns. For every value found one LSB off the limit, it also puts the limit in its place (the value with
bit k flipped) and checks that the model's block status then sets the flag of that compare, or counts the sample
at the output. Dropping the last record fails the test. The bench runs the four records at the end of
``test=fullscale`` and checks the output, ``PHASE``, both clip bits and ``CLIP_COUNT`` against the model. The three
later records write only the table words that changed (6 of 390 writes each), and the run grew from 28 us to 63 us
of simulated time.

.. list-table:: Bits reached one LSB off the limit (+ below +1023, - above -1024), by record
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Compare inputs
     - ``limit_bits_1``
     - ``limit_bits_2``
     - ``limit_bits_3``
     - ``limit_bits_4``
   * - calibrated L re and im, weighted L re and im
     - + 0; - 0 to 9
     - + 1 to 9; - 1
     - - 0, 8
     - none
   * - calibrated H re, weighted H re
     - + 0; - 0 to 9
     - none
     - none
     - + 1 to 9
   * - calibrated H im, weighted H im
     - none
     - + 1 to 9; - 1
     - + 0; - 0, 2 to 9
     - none
   * - rotated H re
     - - 0
     - + 0 to 9
     - - 1 to 9
     - + 9
   * - rotated H im
     - + 0; - 0 to 9
     - + 9
     - - 0
     - + 1 to 8
   * - sum re, streams 1 to 10 re, output
     - + 0 to 9; - 0 to 9
     - + 1, 2
     - - 1
     - - 0, 1
   * - sum im, streams 1 to 10 im
     - + 0; - 0 to 9
     - + 0 to 9
     - - 0
     - - 0

Every input reaches bits 0 to 9 on both signs. No pattern was left out as out of reach of the ports. The records
hold only at F0 4: at other frames the steps fall elsewhere and some values clip, so their clip files hold F0 4's
status, as for ``flush_tag``, and a bench that paired another frame would fail on ``FIRST_FRAME`` first. The
streams all see one value a block, so a stuck bit that only one position of a stream could show is not separated
from the others. None exists, since each stream has one compare for all positions.

Held products and the calibration compare
=========================================

A flag taken without its valid shows only where a stage register holds a value at the limit that was not looked at
with its valid, or after the sticky bit was cleared. In an idle gap the blender's calibrated, weighted and rotated
stage registers hold the values of slot 254 (bin 127), the last slot of a block that carries a bin, and the sum
register holds the zero of slot 255. The weighted product of that bin can sit at the limit (a row's weight adds up
to 1.99 on top of the calibration), and the case ``held_clip`` makes it do so in every block: a bin-127 tone that
lies on an axis after row 127 at F0 4 and turns a quarter turn a block. ``test=clip`` runs it with the forwarded
clocks at half rate, clears both clip bits in every idle gap after the first block and checks that they stay clear,
as ``test=fullscale`` does for kept samples at the limit.

The calibrated product of bin 127 cannot reach the limit (at most 922, as above), and bins 0 and 128, the only ones
that can, ride in slots 0 and 1, which slots with bins follow on the next cycles. After a record the flush blocks
leave zeros in the stage. So no stimulus at the ports holds a calibrated product at the limit without its valid in a
gap, and ``held_clip`` cannot be built for that compare. A flag taken without that valid only repeats, one cycle
later at a slot without a bin, a flag that the slot before it raised with its valid. Only a core reset loads the
stage without a valid. It then takes the product of what the delay line and the table's read register hold, which
was not worked out, and no run times a reset to a slot.

The change was applied by hand to a copy of the sources at ad915db (``calibrated_clip`` taken as
``!slot_flush[STAGE_CALIBRATED] && (...)``), built as the bench check builds the bench, and run with all twelve
plus arguments. Every run printed BENCH PASS. It is therefore not in the fault list, where it would fail the
faults check, and the fault on the next stage stands for it: ``held_clip`` holds bin 127's weighted product at
the limit through every idle gap, and a flag taken there without its valid sets ``spectrum_clip`` again.

Faults
======

Two faults were added to ``signoff/fde_slice.toml``:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - Change
     - Must fail
   * - ``weighted_flag_without_valid``
     - ``weighted_clip`` taken without ``data_valid[STAGE_ROTATION]``
     - ``test=clip`` (``held_clip``)
   * - ``ifft_limit_drops_bit0``
     - the inverse FFT's ``at_limit`` reads bits 1 to 9 only, so +1022 and -1023 count as the limit
     - ``test=fullscale`` (``limit_bits``)

The faults check was run on ad915db with ``--only faults``. The nine faults that patch the sources were each
caught by the run that their entry names, the two new ones among them:

::

   pass weighted_flag_without_valid | caught by bench:run/test=clip: BENCH FAIL: 24 errors, after: ERROR:
        78332.610 ns: STATUS 0x00000187 in an idle gap after a kept sample at the limit, clip bits cleared in the gap
   pass ifft_limit_drops_bit0 | caught by bench:run/test=fullscale: BENCH FAIL: 4 errors, after: ERROR:
        42462.610 ns: limit_bits_1: STATUS 0x00000280, the model gives spectrum_clip 0 and output_clip 0

The message of the first still named a kept sample at the limit, which the gap check of ``held_clip`` does not
need, and 8437a23 names the record instead. The six faults on the layout and the hand-off views failed, because
their commands need ``build/flow/final`` and ``build/handoff``, which this build did not have (``the command
fails without the fault``, for example ``No rule to make target 'build/flow/final/fde_slice.v'``). They were not
checked here. The verdict of the run was ERROR, 9 of 15 items passed.

Mutant draws
============

The mutant check was run on ad915db three times, one after another: with the default draw and with ``--seed 1``
and ``--seed 2``. Every survivor, and mutants 2 and 99 of the default draw, came out at the numbers and places
that the release 1.1 records give, since the RTL that the release patched in is now the source, so the release's
figures are the baseline.

.. list-table:: Caught over all modules (bar 85%) and in control logic (bar 70%)
   :header-rows: 1
   :widths: 13 29 29 29

   * - Draw
     - Review of release 1.1 (323732e)
     - Release 1.1 (6cdca9a)
     - Now (ad915db)
   * - default
     - 25 of 30 (83.3%), 14 of 20 (70.0%)
     - 26 of 30 (86.7%), 15 of 20 (75.0%)
     - 26 of 30 (86.7%), 15 of 20 (75.0%), pass
   * - seed 1
     - 26 of 30 (86.7%), 19 of 20 (95.0%)
     - not run
     - 26 of 30 (86.7%), 19 of 20 (95.0%), pass
   * - seed 2
     - 22 of 30 (73.3%), 16 of 20 (80.0%)
     - 22 of 30 over all modules
     - 22 of 30 (73.3%), 16 of 20 (80.0%), fail over all modules

::

   PASS  mutants      2 of 2 items passed, 1239 s          (default)
   PASS  mutants      2 of 2 items passed, 1221 s          (--seed 1)
   FAIL  mutants      1 of 2 items passed, 804 s           (--seed 2)
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The figures are those of the release. Mutant 2 (bit 7 of stream 9's imaginary part stuck at 1 in the positive
limit compare), which ``near_limit`` caught in the release run, is now reported caught by ``test=fullscale``, where
one block of ``limit_bits_2`` holds stream 9's imaginary part at +895 with nothing at the limit. Mutant 99
(``previous_flush`` inverted in the span-32 butterfly) still fails ``test=clip`` through ``flush_tag``. The draw
of seed 2 stays under the bar over all modules, as it was for release 1.1, and the bar binds the default draw.

Every survivor is the release's survivor of the same number and place, and its reason stands as the run
record Surviving mutants of release 1.1 gives it (table, and section Reasons), with release 1.0's reasons that it
cites. The new cases and checks read only the ports, and the faults change no RTL that is checked, so none of
those reasons moves.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 38

   * - Draw
     - Mutant
     - Place and change
     - Answer
   * - default
     - 12
     - ``fde_cordic_vector.sv:108``, ``rst`` stuck at 1 in a stage clock-gate enable of the tracker's CORDIC
     - equivalent, the extra loads are not read
   * - default
     - 17
     - ``fde_pilot_tracker.sv:153``, ``tag_second[9]`` stuck at 1 in ``store_second``
     - equivalent
   * - default
     - 27
     - ``fde_ram_calibration.sv:28``, ``read_pending`` loses its reset
     - equivalent
   * - default
     - 28
     - ``fde_clock_mux.sv:9``, ``clk_scan`` inverted in the ``rxb`` clock mux
     - equivalent at the RTL's ports; the shift simulation catches it (fault ``rxb_scan_clock_inverted``)
   * - default
     - 95
     - ``fde_ram_twiddle.sv:32``, ``~engine_step`` stuck at 1 in the ``stale`` update
     - equivalent
   * - default
     - 100
     - ``fde_sdf_butterfly.sv:202``, ``rst`` stuck at 0 in an output gate enable of the inverse FFT
     - equivalent, the stage is read only with its valid
   * - default
     - 104
     - ``fde_overlap.sv:64``, ``state == RECORD_IDLE`` stuck at 1 in ``start_accept``
     - equivalent
   * - default
     - 105
     - ``fde_separator.sv:243``, ``rst`` inverted in the output gate enable
     - equivalent
   * - default
     - 107
     - ``fde_blender.sv:287``, ``rst || record_start`` stuck at 0 for ``tap_started``
     - equivalent at the ports; the RTL assertions catch it
   * - seed 1
     - 8
     - ``fde_blender_delay.sv:24``, ``rst`` stuck at 1 in the gate of band delay stage 2
     - equivalent, the extra loads are replaced before they are read
   * - seed 1
     - 14
     - ``fde_blender_angle.sv:33``, ``rst`` stuck at 0 in ``rst || record_start``
     - equivalent, a start clears the same registers
   * - seed 1
     - 17
     - ``fde_sdf_ram_delay.sv:47``, bit 12 of the last stage's read data inverted
     - equivalent, the output stage never reads the imaginary part
   * - seed 1
     - 19
     - ``fde_cordic_vector.sv:41``, bit 0 of ``state.z - ANGLE[i]`` stuck at 0
     - equivalent, that difference is always even
   * - seed 1
     - 103
     - ``fde_blender.sv:287``, ``tap_started`` loads 0
     - equivalent at the ports; the RTL assertions catch it
   * - seed 2
     - 1
     - ``fde_separator.sv:42``, sign of ``rounded`` stuck at 0 in the lower limit compare of ``halve``
     - equivalent, the lower limit cannot be passed
   * - seed 2
     - 4
     - ``fde_sdf_butterfly.sv:79``, ``position == SPAN`` stuck at 0 in ``leaving_first``
     - equivalent, the output stage counts the same positions
   * - seed 2
     - 8
     - ``fde_rx_fifo.sv:90``, ``write_pointer[2]`` stuck at 0 in the entry 0 decode
     - equivalent within the specification's clocks
   * - seed 2
     - 18
     - ``fde_blender_delay.sv:24``, ``rst`` stuck at 1 in the gate of band delay stage 3
     - equivalent, the extra loads are not read
   * - seed 2
     - 23
     - ``fde_capture_bus.sv:31``, ``cap_in_valid`` stuck at 1 in the west stage's gate
     - equivalent, the east stage reads only after a valid word
   * - seed 2
     - 26
     - ``fde_ram_overlap.sv:32``, ``read_pending`` stuck at 1
     - equivalent, the macro's read data holds between reads
   * - seed 2
     - 27
     - ``fde_pilot_tracker.sv:80``, ``tag_valid[2]`` stuck at 1
     - equivalent, the extra loads store the angle of the last pilot again
   * - seed 2
     - 29
     - ``fde_ram_calibration.sv:36``, ``rst`` stuck at 1 in the read data gate
     - equivalent, the macro's read data holds between reads
   * - seed 2
     - 90
     - ``fde_overlap.sv:416``, ``!issue_flush`` stuck at 1 in ``ram_read_enable``
     - equivalent, flush rows are read and replaced by zeros
   * - seed 2
     - 94
     - ``fde_separator.sv:181``, ``tag_valid[4]`` loses its reset
     - equivalent, ``tag_valid[3]`` is 0 from the first reset edge
   * - seed 2
     - 104
     - ``fde_pilot_tracker.sv:79``, ``rst`` stuck at 0 for ``tag_valid``
     - equivalent for resets of the specification's minimum or longer
   * - seed 2
     - 107
     - ``fde_blender.sv:104``, ``slot_valid[28]`` stuck at 1 in ``data_valid[28]``
     - equivalent, the extra loads are not read

No survivor of the three draws changes what the ports show for a stimulus that the specification allows, so no
further test was added for them.

What was run
============

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Run
     - Commit
     - Result
   * - ``python3 model/make_cases.py`` for the five new cases, then ``python3 -m pytest tests/model``
     - 6073334, again at 8437a23
     - 140 passed
   * - ``python3 model/limit_levels.py``
     - 6073334
     - the table of the file again, 240 of 240 pairs
   * - ``signoff run ... --only lock,design,bench`` (``make bench``)
     - ad915db
     - PASS, 12 runs, 311 us of simulated time over the twelve against 264 us at 2aa8618 (``test=fullscale``
       63 us against 28 us, ``test=clip`` 84 us against 72 us)
   * - ``signoff run ... --only faults``
     - ad915db
     - the nine source faults caught, the six layout faults not run for missing files (ERROR)
   * - ``signoff run ... --only mutants``, default, ``--seed 1``, ``--seed 2``
     - ad915db
     - as in the table above
   * - the calibrated-product change by hand, all twelve runs
     - ad915db
     - not caught, every run passes
   * - ``signoff run ... --only lock,design,bench`` (``make bench``)
     - 8437a23
     - PASS, 12 runs, ``held_clip`` checked in 12 idle gaps
   * - ``signoff run ... --only coverage``
     - 8437a23
     - PASS, 99.5% of lines (1,200 of 1,206) and 99.0% of branches (519 of 524), as at the release

Commits: 6073334 (model, cases and their tests), 7e5ba88 (bench), ad915db (faults), 8437a23 (failure message),
dd7701f (README and design review) and the commit of this record. The six layout faults and the whole sign-off
were not run here, and the mutant check's time on a shared machine (804 to 1,239 s) says nothing about the cost
of the new cases in CI.
