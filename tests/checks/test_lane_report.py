"""The lane report passes sound lanes and fails each fault planted in a copy of their raw report."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/lane_report.py"
LANES = [f"data[{index}]" for index in range(8)] + ["frame"]


def lane(band, name, edge, data, clock):
    """One capture flop, with data and clock given as nominal arrivals and derated 5% either side."""
    flop = f"u_rx_{band[-1]}.{'rise' if edge == '^' else 'fall'}_capture[{LANES.index(name)}]/D"
    rise, fall = data, data + 2
    figures = [rise * 0.95, rise * 1.05, fall * 0.95, fall * 1.05, clock * 0.95, clock * 1.05]
    return f"lane {band}_clk {band}_{name} {edge} {flop} " + " ".join(f"{value:.3f}" for value in figures)


def sound_raw(corner, offsets=None):
    """Every lane 5 ps ahead of its clock, or by the offsets given as {(band, lane, edge): ps}."""
    offsets = offsets or {}
    clock = 120.0 if corner == "SS" else 70.0
    lines = [f"session {corner} func final.def final.spef"]
    for band in ("rxa", "rxb"):
        lines.append(f"clock {band}_clk 0.000 1111.000")
        for name in LANES:
            for edge in ("^", "v"):
                lines.append(lane(band, name, edge, clock - 5 + offsets.get((band, name, edge), 0), clock))
    lines.append("end")
    return lines


class LaneReport(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.folder = Path(self.scratch.name)

    def tearDown(self):
        self.scratch.cleanup()

    def judge(self, slow, fast, corners=("SS", "FF")):
        paths = []
        for corner, lines in (("SS", slow), ("FF", fast)):
            if lines is None:
                continue
            path = self.folder / f"lanes_{corner}.raw"
            path.write_text("\n".join(lines) + "\n")
            paths.append(str(path))
        report = self.folder / "lanes.txt"
        result = subprocess.run([sys.executable, str(SCRIPT), "--corners", *corners, "--raw", *paths,
                                 "--report", str(report)], capture_output=True, text=True)
        return result.returncode, (report.read_text() if report.exists() else "") + result.stderr

    def assert_missed(self, slow, fast, message):
        code, output = self.judge(slow, fast)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, message)
        self.assertRegex(output, r"lanes SS FF: FAIL")

    def test_sound_lanes_pass(self):
        code, output = self.judge(sound_raw("SS"), sound_raw("FF"))
        self.assertEqual(code, 0, output)
        self.assertIn("lanes SS FF: PASS, 0 misses", output)
        self.assertRegex(output, r"rxa_data\[3\]\s+rise\s+115\.0\.\.117\.0\s+120\.0\s+-5\.0\.\.-3\.0\s+-4\.0\s+pass")

    def test_late_lane(self):
        # the later data transition ends 51 ps after the clock at FF
        fast = sound_raw("FF", {("rxb", "data[6]", "v"): 54})
        self.assert_missed(sound_raw("SS"), fast, r"miss: FF rxb_data\[6\] fall: difference 49\.0 to 51\.0 ps")

    def test_early_lane(self):
        slow = sound_raw("SS", {("rxa", "frame", "^"): -46})
        self.assert_missed(slow, sound_raw("FF"), r"miss: SS rxa_frame rise: difference -51\.0 to -49\.0 ps")

    def test_spread(self):
        # each lane inside +/-50 ps, but 42 ps apart on the rising edge
        slow = sound_raw("SS", {("rxb", "data[0]", "^"): 25, ("rxb", "data[5]", "^"): -17})
        self.assert_missed(slow, sound_raw("FF"), r"miss: SS rxb rise: spread 42\.0 ps, not under 40 ps")
        self.assertNotRegex(self.judge(slow, sound_raw("FF"))[1], r"difference .* outside")

    def test_missing_flop(self):
        slow = [line for line in sound_raw("SS") if " rxa_data[2] v " not in line]
        self.assert_missed(slow, sound_raw("FF"), r"SS rxa_data\[2\]: 0 fall-edge capture flops, expected 1")

    def test_extra_flop(self):
        slow = sound_raw("SS")
        slow.insert(3, lane("rxa", "data[0]", "^", 115, 120))
        self.assert_missed(slow, sound_raw("FF"), r"SS rxa_data\[0\]: 2 rise-edge capture flops, expected 1")

    def test_corner_missing(self):
        code, output = self.judge(sound_raw("SS"), None)
        self.assertEqual(code, 1, output)
        self.assertIn("lanes: FAIL, no report: the raw reports cover SS, expected SS FF", output)

    def test_incomplete_raw(self):
        code, output = self.judge(sound_raw("SS"), sound_raw("FF")[:-1])
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"lanes: FAIL, no report: .*incomplete")

    def test_unreadable_line(self):
        slow = sound_raw("SS")
        slow.insert(5, "lane rxa_clk rxa_data[9]")
        code, output = self.judge(slow, sound_raw("FF"))
        self.assertEqual(code, 1, output)
        self.assertIn("unreadable line", output)

    def test_missing_liberty(self):
        report = self.folder / "lanes.txt"
        result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(self.folder / "none.def"),
                                 "--lef", str(self.folder / "none.lef"), "--rc", str(self.folder / "none.tcl"),
                                 "--work", str(self.folder), "--report", str(report)],
                                capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("no Liberty given", report.read_text())


if __name__ == "__main__":
    unittest.main()
