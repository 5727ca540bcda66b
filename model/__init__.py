"""Reference model of the fde_slice data path."""

from .fde_model import (
    BLOCK, FRAME, KEPT, OVERLAP, CalibrationRow, IDENTITY_ROW, Settings, SlotBands, angle, bitrev8, blend,
    config_writes, fft_forward, fft_inverse, new_stats, output_stage, phasor, pilot_angle, process_block,
    record_samples, rotation_angle, run_slice, separate, slot_bin, tracker_update, twiddle_tables,
)

__all__ = [
    "BLOCK", "FRAME", "KEPT", "OVERLAP", "CalibrationRow", "IDENTITY_ROW", "Settings", "SlotBands", "angle",
    "bitrev8", "blend", "config_writes", "fft_forward", "fft_inverse", "new_stats", "output_stage", "phasor",
    "pilot_angle", "process_block", "record_samples", "rotation_angle", "run_slice", "separate", "slot_bin",
    "tracker_update", "twiddle_tables",
]
