diff --git a/model/fde_model.py b/model/fde_model.py
index 5f56271..6bb9d74 100644
--- a/model/fde_model.py
+++ b/model/fde_model.py
@@ -55,6 +55,15 @@ def to_signed(value, bits):
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+def word_limits(bits):
+    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1
+
+
+def pair_at_limit(value, bits):
+    limits = word_limits(bits)
+    return value[0] in limits or value[1] in limits
+
+
 # Twiddle tables
 
 def twiddle_tables():
@@ -146,8 +155,11 @@ def _twiddle_inverse(x, e, cos_table, sin_table, word_bits, stats):
     return out_re, out_im
 
 
-def fft_inverse(slots, cos_table=None, sin_table=None, word_bits=DEFAULT_WORD_BITS, stats=None):
-    """Natural-order IFFT of slot-order input: u[p] = sum_k Y[k] exp(+j 2 pi k p / 256)."""
+def fft_inverse(slots, cos_table=None, sin_table=None, word_bits=DEFAULT_WORD_BITS, stats=None, stages=None):
+    """Natural-order IFFT of slot-order input: u[p] = sum_k Y[k] exp(+j 2 pi k p / 256).
+
+    A list passed as stages receives the output of each of the ten stages ahead of the last butterfly.
+    """
     if cos_table is None:
         cos_table, sin_table = CANONICAL_COS, CANONICAL_SIN
     u = [(int(re), int(im)) for re, im in slots]
@@ -164,6 +176,8 @@ def fft_inverse(slots, cos_table=None, sin_table=None, word_bits=DEFAULT_WORD_BI
                 e = _stage_twiddle(p, q)
                 if e:
                     u[p] = _twiddle_inverse(u[p], e, stage_cos, stage_sin, word_bits, stats)
+            if stages is not None:
+                stages.append(list(u))
 
         # Saturate the difference first, then rotate it by +j. The rotation negates the imaginary
         # part, and the negation saturates too, so -2^(W-1) becomes 2^(W-1)-1 and the word stays W bits.
@@ -178,6 +192,8 @@ def fft_inverse(slots, cos_table=None, sin_table=None, word_bits=DEFAULT_WORD_BI
                 if p & span1:
                     d_re, d_im = sat(-d_im, word_bits, stats, "ifft_negate"), d_re
                 u[p + span2] = (d_re, d_im)
+        if stages is not None:
+            stages.append(list(u))
 
         for p in range(BLOCK):
             if not p & span1:
@@ -187,6 +203,8 @@ def fft_inverse(slots, cos_table=None, sin_table=None, word_bits=DEFAULT_WORD_BI
                         sat(a_im + b_im, word_bits, stats, "ifft"))
                 u[p + span1] = (sat(a_re - b_re, word_bits, stats, "ifft"),
                                 sat(a_im - b_im, word_bits, stats, "ifft"))
+        if stages is not None and q:
+            stages.append(list(u))
     return u
 
 
@@ -320,6 +338,12 @@ class BlendResult:
     out: tuple
     low_cal: tuple
     high_cal: tuple
+    low_weighted: tuple = (0, 0)
+    high_weighted: tuple = (0, 0)
+    high_rotated: tuple = (0, 0)
+
+    def values(self):
+        return (self.low_cal, self.high_cal, self.low_weighted, self.high_weighted, self.high_rotated, self.out)
 
 
 def _complex_product(a, b, shift, word_bits, stats, unit):
@@ -356,7 +380,7 @@ def blend(bands, row, phase, slope, pilot1, pilot2, word_bits=DEFAULT_WORD_BITS,
     if 1 <= k <= 127:
         y_re = sat(2 * y_re, word_bits, stats, "blender")
         y_im = sat(2 * y_im, word_bits, stats, "blender")
-    return BlendResult((y_re, y_im), low_cal, high_cal)
+    return BlendResult((y_re, y_im), low_cal, high_cal, low_weighted, high_weighted, high_rotated)
 
 
 # Pilot tracker
@@ -386,16 +410,76 @@ def tracker_update(estimate, pilot_first, pilot_second, settings, word_bits=DEFA
 
 # Output stage
 
+def output_sample(re, word_bits=DEFAULT_WORD_BITS, stats=None):
+    if word_bits <= 12:
+        value = re << (12 - word_bits)
+    else:
+        value = rnd(re, word_bits - 12)
+    return sat(value, 12, stats, "output")
+
+
 def output_stage(samples, word_bits=DEFAULT_WORD_BITS, stats=None):
     """12-bit output of IFFT positions 64..255 of one block."""
-    result = []
-    for re, _ in samples[OVERLAP:]:
-        if word_bits <= 12:
-            value = re << (12 - word_bits)
-        else:
-            value = rnd(re, word_bits - 12)
-        result.append(sat(value, 12, stats, "output"))
-    return result
+    return [output_sample(re, word_bits, stats) for re, _ in samples[OVERLAP:]]
+
+
+def output_limits(word_bits=DEFAULT_WORD_BITS):
+    return tuple(output_sample(value, word_bits) for value in word_limits(word_bits))
+
+
+# Saturation status
+
+COUNT_STOP = 0xFFFF
+
+
+@dataclass(frozen=True)
+class BlockClip:
+    spectrum: bool
+    inverse: bool
+    samples: int
+    flush: bool = False
+
+
+@dataclass(frozen=True)
+class ClipStatus:
+    spectrum_clip: int = 0
+    output_clip: int = 0
+    clip_count: int = 0
+
+    def lines(self):
+        return [self.spectrum_clip, self.output_clip, self.clip_count]
+
+
+def block_clip(blended, stages, samples, word_bits=DEFAULT_WORD_BITS):
+    """What one block shows: blender and inverse FFT values at the limit, and kept samples at the limit."""
+    spectrum = any(pair_at_limit(value, word_bits) for result in blended for value in result.values())
+    inverse = any(pair_at_limit(value, word_bits) for stage in stages for value in stage)
+    limits = output_limits(word_bits)
+    return BlockClip(spectrum, inverse, sum(1 for value in samples if value in limits))
+
+
+def add_clip_count(clip_count, samples):
+    """CLIP_COUNT after one block with the given kept samples at the limit."""
+    blocks = clip_count >> 16
+    total = clip_count & 0xFFFF
+    if samples:
+        blocks = min(COUNT_STOP, blocks + 1)
+        total = min(COUNT_STOP, total + samples)
+    return blocks << 16 | total
+
+
+def record_clip(blocks, status=ClipStatus()):
+    """Status after a record of BlockClip entries. A start clears the counts and keeps the sticky bits."""
+    spectrum_clip = status.spectrum_clip
+    output_clip = status.output_clip
+    clip_count = 0
+    for block in blocks:
+        if block.flush:
+            continue
+        spectrum_clip |= int(block.spectrum)
+        output_clip |= int(block.inverse or block.samples > 0)
+        clip_count = add_clip_count(clip_count, block.samples)
+    return ClipStatus(spectrum_clip, output_clip, clip_count)
 
 
 # Whole slice
@@ -418,6 +502,7 @@ class BlockResult:
     slots: list
     inverse: list
     pilots: tuple
+    clip: BlockClip = None
 
 
 def process_block(block, rows, estimate, settings, fft_tables=None, ifft_tables=None,
@@ -430,24 +515,29 @@ def process_block(block, rows, estimate, settings, fft_tables=None, ifft_tables=
     spectrum = fft_forward(block, fft_cos, fft_sin, word_bits, stats)
     bands = separate(spectrum, word_bits, stats)
     slots = []
+    blended_slots = []
     taps = {}
     for slot_bands in bands:
         row = rows[slot_bands.k] if slot_bands.bin_valid else None
         blended = blend(slot_bands, row, phase, slope, settings.pilot1, settings.pilot2, word_bits, stats)
         slots.append(blended.out)
+        blended_slots.append(blended)
         if slot_bands.bin_valid and slot_bands.k in (settings.pilot1, settings.pilot2):
             taps[slot_bands.k] = (blended.low_cal, blended.high_cal)
-    inverse = fft_inverse(slots, ifft_cos, ifft_sin, word_bits, stats)
+    stages = []
+    inverse = fft_inverse(slots, ifft_cos, ifft_sin, word_bits, stats, stages)
     samples = output_stage(inverse, word_bits, stats)
     pilots = (taps[settings.pilot1], taps[settings.pilot2])
-    return BlockResult(samples, spectrum, bands, slots, inverse, pilots)
+    clip = block_clip(blended_slots, stages, samples, word_bits)
+    return BlockResult(samples, spectrum, bands, slots, inverse, pilots, clip)
 
 
 def run_slice(band_a, band_b, first_frame, block_count, settings, rows, fft_tables=None,
-              ifft_tables=None, word_bits=DEFAULT_WORD_BITS, stats=None):
+              ifft_tables=None, word_bits=DEFAULT_WORD_BITS, stats=None, clips=None):
     """Output samples and the (phase, slope) estimate after each block of one record.
 
-    Block n is rotated with the estimate left by blocks 0..n-1 (zero for block 0).
+    Block n is rotated with the estimate left by blocks 0..n-1 (zero for block 0). A list passed as
+    clips receives each block's BlockClip.
     """
     settings.check()
     assert len(rows) >= 129
@@ -459,6 +549,8 @@ def run_slice(band_a, band_b, first_frame, block_count, settings, rows, fft_tabl
         block = x[KEPT * n:KEPT * n + BLOCK]
         result = process_block(block, rows, estimate, settings, fft_tables, ifft_tables, word_bits, stats)
         output.extend(result.samples)
+        if clips is not None:
+            clips.append(result.clip)
         estimate = tracker_update(estimate, result.pilots[0], result.pilots[1], settings, word_bits)
         estimates.append(estimate)
     return output, estimates
diff --git a/model/make_cases.py b/model/make_cases.py
index 113b463..a7ec625 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -11,7 +11,8 @@ import numpy as np
 REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(REPOSITORY))
 
-from model.fde_model import BLOCK, FRAME, KEPT, Settings, config_writes, new_stats, run_slice  # noqa: E402
+from model.fde_model import (  # noqa: E402
+    BLOCK, FRAME, KEPT, CalibrationRow, Settings, config_writes, new_stats, record_clip, run_slice)
 from model.float_reference import float_stitch, snr_db, theta_estimate, theta_true  # noqa: E402
 from model.scenario import (  # noqa: E402
     BULK_DELAY, ToneSet, crossover_weights, delay_response, fir_response, make_rows, quantize_band,
@@ -35,6 +36,7 @@ class Case:
     band_b: list
     phase_turns: float = 0.0
     delay: np.ndarray = field(default=None)
+    clip_by_candidate: bool = False
 
 
 def frame_count(block_count):
@@ -159,7 +161,8 @@ def build_fullscale(word_bits):
     ])
     gain = delay_response(BULK_DELAY) * 2047 / 1024
     rows = make_rows(gain, gain, np.full(129, 255 / 128), np.full(129, 255 / 128))
-    return Case("fullscale", block_count, Settings(), rows, band_a, band_b, 0.0, np.zeros(length))
+    return Case("fullscale", block_count, Settings(), rows, band_a, band_b, 0.0, np.zeros(length),
+                clip_by_candidate=True)
 
 
 # Impulses and tones
@@ -185,6 +188,112 @@ def build_impulse(word_bits):
                 0.0, np.zeros(length))
 
 
+# Saturation status
+#
+# The periodic clip cases use only bins 0, 32, 64, 96 and 128, whose period of 8 samples divides both the
+# block hop and the frame, so every block and every candidate F0 sees the same samples.
+
+def periodic_band(length, dc, tones):
+    t = np.arange(length)
+    values = dc + sum(amplitude * np.cos(2 * np.pi * k * t / BLOCK + phase) for k, amplitude, phase in tones)
+    return quantize_band(values)
+
+
+def unit_rows():
+    return make_rows(np.ones(129), np.ones(129), np.ones(129), np.ones(129))
+
+
+def build_clip(word_bits):
+    # The high band lags by 180 degrees, so the bands cancel until the tracker has turned it into phase.
+    block_count = 5
+    length = FRAME * frame_count(block_count)
+    low = [(32, 380, 0.4), (64, 50, 0.3), (96, 50, 1.1)]
+    high = [(k, amplitude, phase - np.pi) for k, amplitude, phase in low]
+    gain = np.full(129, 1.8)
+    rows = make_rows(gain, gain, np.ones(129), np.ones(129))
+    return Case("clip", block_count, Settings(gain_shift=1), rows, periodic_band(length, 0, low),
+                periodic_band(length, 0, high), 0.5, np.zeros(length))
+
+
+def build_square(word_bits):
+    # A square wave at the Nyquist rate lands in bin 128 alone, so the transforms return it bit for bit. Its
+    # levels are +/-511 because -512 would add a DC bin of -0.5, which the forward FFT rounds away.
+    block_count = 3
+    length = FRAME * frame_count(block_count)
+    band_a = [int(v) for v in square_wave(np.arange(length), 2, 511, -511)]
+    return Case("square", block_count, Settings(), unit_rows(), band_a, [0] * length, 0.0, np.zeros(length))
+
+
+def build_twiddle_clip(word_bits):
+    # Bin 32 at a gain of 2.48 reaches the inverse FFT's first twiddle at 45 degrees and saturates there.
+    block_count = 3
+    length = FRAME * frame_count(block_count)
+    rows = unit_rows()
+    rows[32] = CalibrationRow(1638, 0, 1024, 0, 198, 128)
+    band_a = periodic_band(length, 0, [(32, 400, 0.803), (96, 80, 4.617)])
+    return Case("twiddle_clip", block_count, Settings(), rows, band_a, [0] * length, 0.0, np.zeros(length))
+
+
+def build_rotation_clip(word_bits):
+    # The pilots of the high band lag by 45 degrees, and so does its weighted DC bin (about 750 + 750j), which
+    # the rotation then turns onto the imaginary axis past the limit. The low band's DC bin, calibrated to
+    # -1.5j, takes the sum back to about 420j.
+    block_count = 3
+    length = FRAME * frame_count(block_count)
+    pilots = [(64, 50, 0.3), (96, 50, 1.1)]
+    lag = np.pi / 4
+    rows = unit_rows()
+    rows[0] = CalibrationRow(0, -1536, 1229, 1229, 128, 200)
+    band_a = periodic_band(length, 400, pilots)
+    band_b = periodic_band(length, 400, [(k, amplitude, phase - lag) for k, amplitude, phase in pilots])
+    return Case("rotation_clip", block_count, Settings(gain_shift=0), rows, band_a, band_b, 0.125,
+                np.zeros(length))
+
+
+def build_single_clip(word_bits):
+    # One short pulse in the low band. Band samples 344 to 415 fall in the kept part of block 1 for every
+    # candidate F0, and in no other block. Rounding in the forward FFT moves the peak by up to 40 between
+    # candidates, so a gain of 2.6 takes it past the limit (1081 to 1118) and the last butterfly saturates
+    # it to +1023 in every candidate. Every value ahead of that butterfly stays below 600.
+    block_count = 3
+    length = FRAME * frame_count(block_count)
+    centre = 380
+    band_a = [0] * length
+    band_a[centre - 1:centre + 2] = [200, 400, 200]
+    rows = make_rows(np.full(129, 1.5), np.ones(129), np.full(129, 1.75), np.ones(129))
+    return Case("single_clip", block_count, Settings(), rows, band_a, [0] * length, 0.0, np.zeros(length))
+
+
+def build_near_limit(word_bits):
+    # Bins 0, 64 and 128 alone are turned by the inverse FFT through multiples of 90 degrees only, so from
+    # the second stage on every value is zero or one of the sums Y0 + j^n Y64 + (-1)^n Y128, exactly. The
+    # rows set Y0 = -784 + 783j, Y64 = 32 + 128j and Y128 = -144 - 144j, which makes these -896 + 767j,
+    # -768 + 959j, -960 + 511j and -512 + 895j. Each part is one bit away from the limit, so a stuck bit in
+    # a limit compare of any of those stages reports a clip that the record does not have.
+    block_count = 3
+    length = FRAME * frame_count(block_count)
+    rows = unit_rows()
+    rows[0] = CalibrationRow(-1709, 1703, 1024, 0, 215, 128)
+    rows[64] = CalibrationRow(318, 1301, 1024, 0, 128, 128)
+    rows[128] = CalibrationRow(-1479, -1479, 1024, 0, 128, 128)
+    band_a = periodic_band(length, 280, [(64, 100, 0.0), (128, 100, 0.0)])
+    return Case("near_limit", block_count, Settings(), rows, band_a, [0] * length, 0.0, np.zeros(length))
+
+
+def build_flush_tag(word_bits):
+    # The inverse FFT's clip flags skip elements tagged as flush, and a wrong tag on the span-32 butterfly
+    # hides the even positions 224 to 254 of streams 8 and 9 and 160 to 190 of stream 10. With this tone,
+    # F0 4 has one value at the limit in the whole record, stream 10 at position 182, and nothing else that
+    # output_clip looks at. Other candidates clip elsewhere, so clip.hex holds F0 4, the one the bench pairs.
+    block_count = 1
+    length = FRAME * frame_count(block_count)
+    rows = unit_rows()
+    rows[3] = CalibrationRow(1924, 0, 1024, 0, 144, 128)
+    band_a = periodic_band(length, 0, [(3, 480, np.pi / 2)])
+    return Case("flush_tag", block_count, Settings(), rows, band_a, [0] * length, 0.0, np.zeros(length),
+                clip_by_candidate=True)
+
+
 BUILDERS = {
     "workload": build_workload,
     "pilot_low": build_pilot_low,
@@ -192,6 +301,13 @@ BUILDERS = {
     "pilot_reversed": build_pilot_reversed,
     "fullscale": build_fullscale,
     "impulse": build_impulse,
+    "clip": build_clip,
+    "square": build_square,
+    "twiddle_clip": build_twiddle_clip,
+    "rotation_clip": build_rotation_clip,
+    "single_clip": build_single_clip,
+    "near_limit": build_near_limit,
+    "flush_tag": build_flush_tag,
 }
 
 
@@ -222,12 +338,15 @@ def generate(case, folder, word_bits):
     expected = []
     final_estimates = []
     saturations = new_stats()
+    statuses = []
     first_run = None
     for first_frame in range(FIRST_CANDIDATE, FIRST_CANDIDATE + CANDIDATES):
         stats = new_stats()
+        clips = []
         output, estimates = run_slice(case.band_a, case.band_b, first_frame, case.block_count, case.settings,
-                                      case.rows, word_bits=word_bits, stats=stats)
+                                      case.rows, word_bits=word_bits, stats=stats, clips=clips)
         expected.extend(output)
+        statuses.append(record_clip(clips))
         phase, slope = estimates[-1]
         final_estimates.append(phase << 16 | (slope & 0xFFFF))
         saturations.update(stats)
@@ -247,6 +366,13 @@ def generate(case, folder, word_bits):
     write_lines(folder / "expect.hex", expected, 12)
     write_lines(folder / "estimate.hex", final_estimates, 32)
 
+    # clip.hex holds one status, so every candidate must agree. Where the sample count follows the
+    # alignment, the file holds the first candidate's, which a start with idle lanes pairs.
+    status = statuses[0]
+    if not case.clip_by_candidate and any(other != status for other in statuses):
+        raise SystemExit(f"case {case.name}: saturation status differs between candidates: {statuses}")
+    write_lines(folder / "clip.hex", status.lines(), 32)
+
     # Summary on the first candidate
     output, estimates, stats = first_run
     tracked = float_stitch(case.band_a, case.band_b, FIRST_CANDIDATE, case.block_count, case.rows,
@@ -258,7 +384,8 @@ def generate(case, folder, word_bits):
     units = ", ".join(f"{unit} {count}" for unit, count in sorted(stats.items())) or "none"
     print(f"{case.name:10s} W={word_bits} SNR {snr_db(output, tracked):5.1f} dB against the stitch with the "
           f"tracked rotation, {snr_db(output[tail:], ideal[tail:]):5.1f} dB with the true one (second half); "
-          f"saturations {sum(stats.values())} ({units}); final PHASE {phase} SLOPE {slope}")
+          f"saturations {sum(stats.values())} ({units}); final PHASE {phase} SLOPE {slope}; "
+          f"clip bits {status.spectrum_clip}{status.output_clip} CLIP_COUNT {status.clip_count:08x}")
 
 
 def main():
diff --git a/tests/model/test_cases.py b/tests/model/test_cases.py
index c1eb1ba..de5c036 100644
--- a/tests/model/test_cases.py
+++ b/tests/model/test_cases.py
@@ -10,7 +10,8 @@ from model.float_reference import snr_db
 from model.make_cases import BUILDERS, MARGIN_FRAMES, REPOSITORY, generate, package_word_bits
 
 CASES = REPOSITORY / "tests" / "cases"
-DIGITS = {"meta.hex": 8, "config.hex": 11, "band_a.hex": 3, "band_b.hex": 3, "expect.hex": 3, "estimate.hex": 8}
+DIGITS = {"meta.hex": 8, "config.hex": 11, "band_a.hex": 3, "band_b.hex": 3, "expect.hex": 3, "estimate.hex": 8,
+          "clip.hex": 8}
 
 
 def read_hex(path, digits):
@@ -44,6 +45,10 @@ def test_case_format(name):
     assert len(files["config.hex"]) == writes
     assert len(files["expect.hex"]) == candidates * samples
     assert len(files["estimate.hex"]) == candidates
+    spectrum_clip, output_clip, clip_count = files["clip.hex"]
+    assert spectrum_clip in (0, 1) and output_clip in (0, 1)
+    assert clip_count >> 16 <= blocks and clip_count & 0xFFFF <= samples
+    assert output_clip or clip_count == 0
     assert 8 * frames >= 8 * (first + candidates - 1) + 192 * (blocks - 1) + 256 + 8 * MARGIN_FRAMES
     assert all(value < 1 << 10 for value in files["band_a.hex"] + files["band_b.hex"])
     assert all(value < 1 << 12 for value in files["expect.hex"])
diff --git a/tests/model/test_clip.py b/tests/model/test_clip.py
new file mode 100644
index 0000000..c55fa72
--- /dev/null
+++ b/tests/model/test_clip.py
@@ -0,0 +1,241 @@
+"""Saturation status: limits, count arithmetic, flush blocks and the clip cases."""
+
+import numpy as np
+import pytest
+
+from model.fde_model import (BLOCK, KEPT, OVERLAP, BlockClip, ClipStatus, add_clip_count, blend, fft_inverse,
+                             new_stats, output_limits, process_block, record_clip, record_samples, run_slice,
+                             tracker_update, word_limits)
+from model.make_cases import BUILDERS, CANDIDATES, FIRST_CANDIDATE, package_word_bits
+from test_cases import CASES, read_hex
+
+WORD_BITS = package_word_bits()
+TWIDDLE_STAGES = (2, 5, 8)
+CANDIDATE_FRAMES = range(FIRST_CANDIDATE, FIRST_CANDIDATE + CANDIDATES)
+
+
+def at_limit(value):
+    return value[0] in word_limits(WORD_BITS) or value[1] in word_limits(WORD_BITS)
+
+
+def case_blocks(name, first_frame=4):
+    case = BUILDERS[name](WORD_BITS)
+    x = record_samples(case.band_a, case.band_b, first_frame, KEPT * (case.block_count - 1) + BLOCK, WORD_BITS)
+    estimate = (0, 0)
+    results = []
+    for n in range(case.block_count):
+        result = process_block(x[KEPT * n:KEPT * n + BLOCK], case.rows, estimate, case.settings,
+                               word_bits=WORD_BITS)
+        results.append((estimate, result))
+        estimate = tracker_update(estimate, *result.pilots, case.settings, WORD_BITS)
+    return case, results
+
+
+def inverse_stages(result):
+    stages = []
+    fft_inverse(result.slots, word_bits=WORD_BITS, stages=stages)
+    return [any(at_limit(value) for value in stage) for stage in stages]
+
+
+def blender_values(case, estimate, result):
+    return [blend(bands, case.rows[bands.k], *estimate, case.settings.pilot1, case.settings.pilot2, WORD_BITS)
+            for bands in result.bands if bands.bin_valid]
+
+
+def clip_file(name):
+    return ClipStatus(*read_hex(CASES / name / "clip.hex", 8))
+
+
+# Count arithmetic
+
+def test_limits():
+    assert word_limits(11) == (-1024, 1023)
+    assert output_limits(11) == (-2048, 2046)
+    assert output_limits(12) == (-2048, 2047)
+
+
+def test_specification_example():
+    blocks = [BlockClip(False, False, 0)] * 10
+    blocks[3] = BlockClip(False, False, 5)
+    blocks[7] = BlockClip(False, False, 1)
+    assert record_clip(blocks) == ClipStatus(0, 1, 0x00020006)
+
+
+def test_sample_count_stops():
+    assert add_clip_count(0x0001FFF0, 0x20) == 0x0002FFFF
+    assert add_clip_count(0x0002FFFF, 1) == 0x0003FFFF
+    assert add_clip_count(0x0002FFFF, 0) == 0x0002FFFF
+    # 342 fully clipped blocks are the first to pass 65,535 samples
+    assert record_clip([BlockClip(False, False, KEPT)] * 341).clip_count == 341 << 16 | 341 * KEPT
+    assert record_clip([BlockClip(False, False, KEPT)] * 342).clip_count == 342 << 16 | 0xFFFF
+
+
+def test_block_count_stops():
+    assert add_clip_count(0xFFFE0005, 1) == 0xFFFF0006
+    assert add_clip_count(0xFFFF0006, 1) == 0xFFFF0007
+    status = record_clip([BlockClip(False, False, 1)] * 0x10005)
+    assert status.clip_count == 0xFFFFFFFF
+
+
+def test_flush_blocks_are_not_looked_at():
+    record = [BlockClip(False, False, 0), BlockClip(False, True, 3)]
+    flush = [BlockClip(True, True, 40, flush=True)] * 2
+    assert record_clip(record + flush) == record_clip(record) == ClipStatus(0, 1, 0x00010003)
+    assert record_clip(flush) == ClipStatus()
+
+
+def test_start_clears_counts_and_keeps_bits():
+    assert record_clip([], ClipStatus(1, 0, 0x00050123)) == ClipStatus(1, 0, 0)
+    assert record_clip([BlockClip(True, False, 0)], ClipStatus(0, 1, 7)) == ClipStatus(1, 1, 0)
+
+
+def test_inverse_output_limit_implies_butterfly_limit():
+    # A part at +1023 after a twiddle can pass a rotated BF2II only as -1023, and a BF2I that meets -1023
+    # gives a result at the limit for every partner, so a twiddle limit never shows alone.
+    low, high = word_limits(WORD_BITS)
+    for partner in range(low, high + 1):
+        results = (max(low, min(high, partner + low + 1)), max(low, min(high, partner - low - 1)))
+        assert low in results or high in results
+
+
+# Cases
+
+def test_case_status_is_same_for_every_candidate():
+    for name in ("clip", "square", "twiddle_clip", "rotation_clip", "single_clip", "near_limit"):
+        statuses = {record_clip([result.clip for _, result in case_blocks(name, first_frame)[1]])
+                    for first_frame in CANDIDATE_FRAMES}
+        assert statuses == {clip_file(name)}, name
+
+
+def test_clip_case():
+    status = clip_file("clip")
+    assert status.spectrum_clip == 1 and status.output_clip == 1
+    assert status.clip_count >> 16 and status.clip_count & 0xFFFF
+    _, results = case_blocks("clip")
+    clean = [result.clip.samples == 0 for _, result in results]
+    assert any(clean) and not all(clean)
+    assert status.clip_count >> 16 == clean.count(False)
+
+
+def test_square_case():
+    assert clip_file("square") == ClipStatus()
+    case, results = case_blocks("square")
+    for n, (estimate, result) in enumerate(results):
+        start = 8 * 4 + KEPT * n + 64
+        assert result.samples == [2 * value for value in case.band_a[start:start + KEPT]]
+        assert not any(inverse_stages(result))
+        assert not any(at_limit(value) for blended in blender_values(case, estimate, result)
+                       for value in blended.values())
+    assert max(case.band_a) == 511 and min(case.band_a) == -511
+
+
+def test_twiddle_clip_case():
+    assert clip_file("twiddle_clip") == ClipStatus(0, 1, 0)
+    case, results = case_blocks("twiddle_clip")
+    for estimate, result in results:
+        stages = inverse_stages(result)
+        # The first stage at the limit is the span-4 twiddle, and it saturates there (one saturation).
+        assert stages.index(True) == TWIDDLE_STAGES[0]
+        stats = new_stats()
+        fft_inverse(result.slots, word_bits=WORD_BITS, stats=stats)
+        assert stats["ifft"] == 1 and not stats["ifft_negate"]
+        assert result.clip.samples == 0 and not result.clip.spectrum
+
+
+def test_rotation_clip_case():
+    assert clip_file("rotation_clip") == ClipStatus(1, 0, 0)
+    case, results = case_blocks("rotation_clip")
+    rotated = 0
+    for estimate, result in results:
+        for blended in blender_values(case, estimate, result):
+            others = blended.values()[:4] + (blended.out,)
+            assert not any(at_limit(value) for value in others)
+            rotated += at_limit(blended.high_rotated)
+        assert not any(inverse_stages(result)) and result.clip.samples == 0
+    assert rotated == len(results) - 1
+
+
+def test_single_clip_case():
+    assert clip_file("single_clip") == ClipStatus(0, 1, 0x00010001)
+    limits = output_limits(WORD_BITS)
+    for first_frame in CANDIDATE_FRAMES:
+        case, results = case_blocks("single_clip", first_frame)
+
+        # one kept sample at the limit in the whole record, in block 1, from the last butterfly at +1023
+        clipped = [(n, m) for n, (_, result) in enumerate(results) for m, value in enumerate(result.samples)
+                   if value in limits]
+        assert len(clipped) == 1 and clipped[0][0] == 1, first_frame
+        block = results[1][1]
+        assert block.inverse[OVERLAP + clipped[0][1]][0] == word_limits(WORD_BITS)[1]
+
+        # nothing else that either bit looks at reaches the limit
+        for estimate, result in results:
+            assert not any(inverse_stages(result)), first_frame
+            assert not any(at_limit(value) for blended in blender_values(case, estimate, result)
+                           for value in blended.values()), first_frame
+
+        # The sum at that sample passes the limit, and the last butterfly saturates it, the one
+        # saturation of the record.
+        stages = []
+        fft_inverse(block.slots, word_bits=WORD_BITS, stages=stages)
+        position = OVERLAP + clipped[0][1]
+        first, second = stages[-1][position % 128][0], stages[-1][position % 128 + 128][0]
+        assert (first + second if position < 128 else first - second) > word_limits(WORD_BITS)[1]
+        stats = new_stats()
+        run_slice(case.band_a, case.band_b, first_frame, case.block_count, case.settings, case.rows,
+                  word_bits=WORD_BITS, stats=stats)
+        assert stats == {"ifft": 1}, first_frame
+
+
+def one_bit_off(value):
+    """Bit k of a value that is at the limit in every other bit, or None."""
+    low, high = word_limits(WORD_BITS)
+    for k in range(WORD_BITS - 1):
+        if value in (high - (1 << k), low + (1 << k)):
+            return k
+    return None
+
+
+def test_near_limit_case():
+    assert clip_file("near_limit") == ClipStatus()
+    sums = {(-896, 767), (-768, 959), (-960, 511), (-512, 895)}
+    for first_frame in CANDIDATE_FRAMES:
+        case, results = case_blocks("near_limit", first_frame)
+        for estimate, result in results:
+            assert result.clip == BlockClip(False, False, 0), first_frame
+            assert not any(at_limit(value) for blended in blender_values(case, estimate, result)
+                           for value in blended.values()), first_frame
+
+            # every stage from the second on holds the four sums and zero, and nothing else
+            stages = []
+            fft_inverse(result.slots, word_bits=WORD_BITS, stages=stages)
+            for stage in stages[1:]:
+                assert set(stage) == sums | {(0, 0)}, first_frame
+            assert not any(at_limit(value) for stage in stages for value in stage)
+
+            # +895 in the imaginary part of the span-64 twiddle's output
+            assert 895 in {value[1] for value in stages[TWIDDLE_STAGES[2]]}
+
+    # bits 6 to 9 one off the limit, negative in the real part and positive in the imaginary part
+    assert sorted(one_bit_off(re) for re, _ in sums) == [6, 7, 8, 9]
+    assert sorted(one_bit_off(im) for _, im in sums) == [6, 7, 8, 9]
+    assert all(re < 0 < im for re, im in sums)
+
+
+def test_flush_tag_case():
+    assert clip_file("flush_tag") == ClipStatus(0, 1, 0)
+    case, results = case_blocks("flush_tag", FIRST_CANDIDATE)
+    assert case.clip_by_candidate and len(results) == 1
+    estimate, result = results[0]
+    assert result.clip == BlockClip(False, True, 0)
+    assert not any(at_limit(value) for blended in blender_values(case, estimate, result)
+                   for value in blended.values())
+
+    # one value at the limit in the whole record, a sum of the span-64 butterfly (stream 10) at an even
+    # position that leaves it with the span-32 butterfly's flush tag of the next block
+    stages = []
+    fft_inverse(result.slots, word_bits=WORD_BITS, stages=stages)
+    limits = [(stage, position) for stage, values in enumerate(stages) for position, value in enumerate(values)
+              if at_limit(value)]
+    assert limits == [(9, 182)]
+    assert stages[9][182][0] in word_limits(WORD_BITS) or stages[9][182][1] in word_limits(WORD_BITS)
