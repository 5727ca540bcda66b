"""Saturation status: limits, count arithmetic, flush blocks and the clip cases."""

import numpy as np
import pytest

from model.fde_model import (BLOCK, KEPT, OVERLAP, BlendResult, BlockClip, ClipStatus, add_clip_count, blend,
                             block_clip, fft_inverse, new_stats, output_limits, output_sample, output_stage,
                             process_block, record_clip, record_samples, run_slice, tracker_update, word_limits)
from model.make_cases import BUILDERS, CANDIDATES, FIRST_CANDIDATE, package_word_bits
from test_cases import CASES, read_hex

WORD_BITS = package_word_bits()
TWIDDLE_STAGES = (2, 5, 8)
CANDIDATE_FRAMES = range(FIRST_CANDIDATE, FIRST_CANDIDATE + CANDIDATES)


def at_limit(value):
    return value[0] in word_limits(WORD_BITS) or value[1] in word_limits(WORD_BITS)


def case_blocks(name, first_frame=4):
    case = BUILDERS[name](WORD_BITS)
    x = record_samples(case.band_a, case.band_b, first_frame, KEPT * (case.block_count - 1) + BLOCK, WORD_BITS)
    estimate = (0, 0)
    results = []
    for n in range(case.block_count):
        result = process_block(x[KEPT * n:KEPT * n + BLOCK], case.rows, estimate, case.settings,
                               word_bits=WORD_BITS)
        results.append((estimate, result))
        estimate = tracker_update(estimate, *result.pilots, case.settings, WORD_BITS)
    return case, results


def inverse_stages(result):
    stages = []
    fft_inverse(result.slots, word_bits=WORD_BITS, stages=stages)
    return [any(at_limit(value) for value in stage) for stage in stages]


def blender_values(case, estimate, result):
    return [blend(bands, case.rows[bands.k], *estimate, case.settings.pilot1, case.settings.pilot2, WORD_BITS)
            for bands in result.bands if bands.bin_valid]


def clip_file(name):
    return ClipStatus(*read_hex(CASES / name / "clip.hex", 8))


# Count arithmetic

def test_limits():
    assert word_limits(11) == (-1024, 1023)
    assert output_limits(11) == (-2048, 2046)
    assert output_limits(12) == (-2048, 2047)


def test_limits_above_twelve_bits():
    # Rounding to 12 bits takes several words to each end of the output range.
    assert output_limits(13) == output_limits(14) == (-2048, 2047)
    words = range(-(1 << 13), 1 << 13)
    assert [re for re in words if output_sample(re, 14) in output_limits(14)] == [
        -8192, -8191, 8186, 8187, 8188, 8189, 8190, 8191]
    assert [output_sample(re, 14) for re in (8185, 8186, -8190, -8191)] == [2046, 2047, -2047, -2048]


def test_clip_count_at_fourteen_bits():
    low, high = word_limits(14)
    limit_words = [high, 8190, 8189, 8188, 8187, 8186, low, -8191]
    inside_words = [8185, 8184, -8190, -8189, 0, 1, -1]

    def block(kept):
        head = [(high if p % 2 else low, high) for p in range(OVERLAP)]
        kept = kept + inside_words * KEPT
        return head + [(re, low) for re in kept[:KEPT]]

    def kept_at_limit(kept):
        samples = output_stage(block(kept), 14)
        assert len(samples) == KEPT
        return block_clip([], [], samples, 14)

    blocks = [kept_at_limit(limit_words), kept_at_limit([]), kept_at_limit([-8191]),
              kept_at_limit(inside_words + [8186])]
    assert [clip.samples for clip in blocks] == [8, 0, 1, 1]
    assert record_clip(blocks) == ClipStatus(0, 1, 0x0003000A)


def test_specification_example():
    blocks = [BlockClip(False, False, 0)] * 10
    blocks[3] = BlockClip(False, False, 5)
    blocks[7] = BlockClip(False, False, 1)
    assert record_clip(blocks) == ClipStatus(0, 1, 0x00020006)


def test_sample_count_stops():
    assert add_clip_count(0x0001FFF0, 0x20) == 0x0002FFFF
    assert add_clip_count(0x0002FFFF, 1) == 0x0003FFFF
    assert add_clip_count(0x0002FFFF, 0) == 0x0002FFFF
    # 342 fully clipped blocks are the first to pass 65,535 samples
    assert record_clip([BlockClip(False, False, KEPT)] * 341).clip_count == 341 << 16 | 341 * KEPT
    assert record_clip([BlockClip(False, False, KEPT)] * 342).clip_count == 342 << 16 | 0xFFFF


def test_block_count_stops():
    assert add_clip_count(0xFFFE0005, 1) == 0xFFFF0006
    assert add_clip_count(0xFFFF0006, 1) == 0xFFFF0007
    status = record_clip([BlockClip(False, False, 1)] * 0x10005)
    assert status.clip_count == 0xFFFFFFFF


def test_flush_blocks_are_not_looked_at():
    record = [BlockClip(False, False, 0), BlockClip(False, True, 3)]
    flush = [BlockClip(True, True, 40, flush=True)] * 2
    assert record_clip(record + flush) == record_clip(record) == ClipStatus(0, 1, 0x00010003)
    assert record_clip(flush) == ClipStatus()


def test_start_clears_counts_and_keeps_bits():
    assert record_clip([], ClipStatus(1, 0, 0x00050123)) == ClipStatus(1, 0, 0)
    assert record_clip([BlockClip(True, False, 0)], ClipStatus(0, 1, 7)) == ClipStatus(1, 1, 0)


def test_inverse_output_limit_implies_butterfly_limit():
    # A part at +1023 after a twiddle can pass a rotated BF2II only as -1023, and a BF2I that meets -1023
    # gives a result at the limit for every partner, so a twiddle limit never shows alone.
    low, high = word_limits(WORD_BITS)
    for partner in range(low, high + 1):
        results = (max(low, min(high, partner + low + 1)), max(low, min(high, partner - low - 1)))
        assert low in results or high in results


# Cases

def test_case_status_is_same_for_every_candidate():
    for name in ("clip", "square", "twiddle_clip", "rotation_clip", "single_clip", "near_limit"):
        statuses = {record_clip([result.clip for _, result in case_blocks(name, first_frame)[1]])
                    for first_frame in CANDIDATE_FRAMES}
        assert statuses == {clip_file(name)}, name


def test_clip_case():
    status = clip_file("clip")
    assert status.spectrum_clip == 1 and status.output_clip == 1
    assert status.clip_count >> 16 and status.clip_count & 0xFFFF
    _, results = case_blocks("clip")
    clean = [result.clip.samples == 0 for _, result in results]
    assert any(clean) and not all(clean)
    assert status.clip_count >> 16 == clean.count(False)


def test_square_case():
    assert clip_file("square") == ClipStatus()
    case, results = case_blocks("square")
    for n, (estimate, result) in enumerate(results):
        start = 8 * 4 + KEPT * n + 64
        assert result.samples == [2 * value for value in case.band_a[start:start + KEPT]]
        assert not any(inverse_stages(result))
        assert not any(at_limit(value) for blended in blender_values(case, estimate, result)
                       for value in blended.values())
    assert max(case.band_a) == 511 and min(case.band_a) == -511


def test_twiddle_clip_case():
    assert clip_file("twiddle_clip") == ClipStatus(0, 1, 0)
    case, results = case_blocks("twiddle_clip")
    for estimate, result in results:
        stages = inverse_stages(result)
        # The first stage at the limit is the span-4 twiddle, and it saturates there (one saturation).
        assert stages.index(True) == TWIDDLE_STAGES[0]
        stats = new_stats()
        fft_inverse(result.slots, word_bits=WORD_BITS, stats=stats)
        assert stats["ifft"] == 1 and not stats["ifft_negate"]
        assert result.clip.samples == 0 and not result.clip.spectrum


def test_rotation_clip_case():
    assert clip_file("rotation_clip") == ClipStatus(1, 0, 0)
    case, results = case_blocks("rotation_clip")
    rotated = 0
    for estimate, result in results:
        for blended in blender_values(case, estimate, result):
            others = blended.values()[:4] + (blended.out,)
            assert not any(at_limit(value) for value in others)
            rotated += at_limit(blended.high_rotated)
        assert not any(inverse_stages(result)) and result.clip.samples == 0
    assert rotated == len(results) - 1


def test_single_clip_case():
    assert clip_file("single_clip") == ClipStatus(0, 1, 0x00010001)
    limits = output_limits(WORD_BITS)
    for first_frame in CANDIDATE_FRAMES:
        case, results = case_blocks("single_clip", first_frame)

        # one kept sample at the limit in the whole record, in block 1, from the last butterfly at +1023
        clipped = [(n, m) for n, (_, result) in enumerate(results) for m, value in enumerate(result.samples)
                   if value in limits]
        assert len(clipped) == 1 and clipped[0][0] == 1, first_frame
        block = results[1][1]
        assert block.inverse[OVERLAP + clipped[0][1]][0] == word_limits(WORD_BITS)[1]

        # nothing else that either bit looks at reaches the limit
        for estimate, result in results:
            assert not any(inverse_stages(result)), first_frame
            assert not any(at_limit(value) for blended in blender_values(case, estimate, result)
                           for value in blended.values()), first_frame

        # The sum at that sample passes the limit, and the last butterfly saturates it, the one
        # saturation of the record.
        stages = []
        fft_inverse(block.slots, word_bits=WORD_BITS, stages=stages)
        position = OVERLAP + clipped[0][1]
        first, second = stages[-1][position % 128][0], stages[-1][position % 128 + 128][0]
        assert (first + second if position < 128 else first - second) > word_limits(WORD_BITS)[1]
        stats = new_stats()
        run_slice(case.band_a, case.band_b, first_frame, case.block_count, case.settings, case.rows,
                  word_bits=WORD_BITS, stats=stats)
        assert stats == {"ifft": 1}, first_frame


def one_bit_off(value):
    """Bit k of a value that is at the limit in every other bit, or None."""
    low, high = word_limits(WORD_BITS)
    for k in range(WORD_BITS - 1):
        if value in (high - (1 << k), low + (1 << k)):
            return k
    return None


def test_near_limit_case():
    assert clip_file("near_limit") == ClipStatus()
    sums = {(-896, 767), (-768, 959), (-960, 511), (-512, 895)}
    for first_frame in CANDIDATE_FRAMES:
        case, results = case_blocks("near_limit", first_frame)
        for estimate, result in results:
            assert result.clip == BlockClip(False, False, 0), first_frame
            assert not any(at_limit(value) for blended in blender_values(case, estimate, result)
                           for value in blended.values()), first_frame

            # every stage from the second on holds the four sums and zero, and nothing else
            stages = []
            fft_inverse(result.slots, word_bits=WORD_BITS, stages=stages)
            for stage in stages[1:]:
                assert set(stage) == sums | {(0, 0)}, first_frame
            assert not any(at_limit(value) for stage in stages for value in stage)

            # +895 in the imaginary part of the span-64 twiddle's output
            assert 895 in {value[1] for value in stages[TWIDDLE_STAGES[2]]}

    # bits 6 to 9 one off the limit, negative in the real part and positive in the imaginary part
    assert sorted(one_bit_off(re) for re, _ in sums) == [6, 7, 8, 9]
    assert sorted(one_bit_off(im) for _, im in sums) == [6, 7, 8, 9]
    assert all(re < 0 < im for re, im in sums)


def test_flush_tag_case():
    assert clip_file("flush_tag") == ClipStatus(0, 1, 0)
    case, results = case_blocks("flush_tag", FIRST_CANDIDATE)
    assert case.clip_by_candidate and len(results) == 1
    estimate, result = results[0]
    assert result.clip == BlockClip(False, True, 0)
    assert not any(at_limit(value) for blended in blender_values(case, estimate, result)
                   for value in blended.values())

    # one value at the limit in the whole record, a sum of the span-64 butterfly (stream 10) at an even
    # position that leaves it with the span-32 butterfly's flush tag of the next block
    stages = []
    fft_inverse(result.slots, word_bits=WORD_BITS, stages=stages)
    limits = [(stage, position) for stage, values in enumerate(stages) for position, value in enumerate(values)
              if at_limit(value)]
    assert limits == [(9, 182)]
    assert stages[9][182][0] in word_limits(WORD_BITS) or stages[9][182][1] in word_limits(WORD_BITS)


# One LSB off the limit in every bit that a compare reads

BLENDER_COMPARES = ("calibrated L", "calibrated H", "weighted L", "weighted H", "rotated H", "sum")
LIMIT_CASES = [name for name in BUILDERS if name.startswith("limit_bits_")]


def limit_reach(name):
    """(compare, part) -> {(bit, sign)} reached one LSB off the limit at F0 4, and the blocks' clips.

    A reached entry is also checked the other way: the same value at the limit makes the block clip."""
    case, results = case_blocks(name, FIRST_CANDIDATE)
    low, high = word_limits(WORD_BITS)
    reach = {}
    clips = []
    for estimate, result in results:
        clips.append(result.clip)
        blended = blender_values(case, estimate, result)
        stages = []
        fft_inverse(result.slots, word_bits=WORD_BITS, stages=stages)
        samples = [re for re, _ in result.inverse[OVERLAP:]]
        places = [(compare, part, value)
                  for values in blended for compare, pair in zip(BLENDER_COMPARES, values.values())
                  for part, value in zip(("re", "im"), pair)]
        places += [(f"stream {index + 1}", part, value) for index, stage in enumerate(stages)
                   for pair in stage for part, value in zip(("re", "im"), pair)]
        places += [("output", "re", value) for value in samples]
        for compare, part, value in places:
            bit = one_bit_off(value)
            if bit is None:
                continue
            limit = high if value > 0 else low
            assert value ^ (1 << bit) == limit
            pair = (limit, 0) if part == "re" else (0, limit)
            if compare == "output":
                assert block_clip([], [], [output_sample(limit, WORD_BITS)], WORD_BITS).samples == 1
            elif compare.startswith("stream"):
                assert block_clip([], [[pair]], [], WORD_BITS).inverse
            else:
                fields = [(0, 0)] * len(BLENDER_COMPARES)
                fields[BLENDER_COMPARES.index(compare)] = pair
                counterpart = BlendResult(fields[5], *fields[:5])
                assert counterpart.values()[BLENDER_COMPARES.index(compare)] == pair
                assert block_clip([counterpart], [], [], WORD_BITS).spectrum
            reach.setdefault((compare, part), set()).add((bit, "+" if value > 0 else "-"))
    return reach, clips


def test_limit_bits_cases():
    reach = {}
    for name in LIMIT_CASES:
        assert clip_file(name) == ClipStatus(), name
        case_reach, clips = limit_reach(name)
        assert set(clips) == {BlockClip(False, False, 0)}, name
        for key, reached in case_reach.items():
            reach.setdefault(key, set()).update(reached)

    # every compare input of the blender, the ten streams and the output, every bit and both signs
    every = {(bit, sign) for bit in range(WORD_BITS - 1) for sign in "+-"}
    inputs = [(compare, part) for compare in BLENDER_COMPARES for part in ("re", "im")]
    inputs += [(f"stream {index}", part) for index in range(1, 11) for part in ("re", "im")]
    inputs += [("output", "re")]
    assert {key: every - reach.get(key, set()) for key in inputs} == {key: set() for key in inputs}


def test_held_clip_case():
    # the weighted product of bin 127, the last bin of a block, is at the limit in every block at F0 4
    assert clip_file("held_clip").spectrum_clip == 1
    case, results = case_blocks("held_clip", FIRST_CANDIDATE)
    low, high = word_limits(WORD_BITS)
    for estimate, result in results:
        last = result.bands[254]
        assert last.bin_valid and last.k == 127 and not any(bands.bin_valid for bands in result.bands[255:])
        blended = blend(last, case.rows[127], *estimate, case.settings.pilot1, case.settings.pilot2, WORD_BITS)
        assert at_limit(blended.low_weighted) and not at_limit(blended.low_cal)
