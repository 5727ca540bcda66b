"""The clock report passes a sound raw report and fails each fault planted in a copy of it."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/clock_report.py"


def sink(clock, group, pin, nominal, kind="register", edge="^"):
    # early and late 5% either side, as the SDC's derates give
    return f"sink {clock} {kind} {edge} {group} {pin} {nominal * 0.95:.3f} {nominal * 1.05:.3f}"


def sound_raw(corner):
    """Both modes of a slice whose trees meet every target at SS."""
    scale = 1.0 if corner == "SS" else 0.6
    func = [f"session {corner} func final.def final.spef"]
    func += ["clock core_clk 1000.000000 core_clk", "clock mem_clk 1000.000000 mem_clk",
             "clock rxa_clk 2222.000000 rxa_clk", "clock rxb_clk 2222.000000 rxb_clk"]
    for index in range(200):
        func.append(sink("core_clk", "-", f"u_core.reg[{index}]/CLK", scale * (230 + index % 21)))
    for index in range(14):
        func.append(sink("core_clk", "out_port", f"u_output.out[{index}]/CLK", scale * 240))
    for index in range(3):
        func.append(sink("core_clk", "-", f"u_ram[{index}].u_macro/clk", scale * 255, kind="macro"))
    for stage in ("stage1", "cap_out"):
        for index in range(257):
            func.append(sink("mem_clk", "capture_bus", f"u_capture_bus.{stage}[{index}]/CLK",
                             scale * (296 + index % 5)))
    func.append(sink("mem_clk", "-", "u_mem_reset_sync.stage1/CLK", scale * 298))
    for band, base in (("rxa", 110), ("rxb", 125)):
        for index in range(9):
            func.append(sink(f"{band}_clk", "-", f"u_rx.{band}_rise[{index}]/CLK", scale * base))
            func.append(sink(f"{band}_clk", "-", f"u_rx.{band}_fall[{index}]/CLK", scale * (base + 8), edge="v"))
    func.append("end")
    shift = [f"session {corner} shift final.def final.spef", "clock scan_clk 10000.000000 scan_clk"]
    for index in range(300):
        shift.append(sink("scan_clk", "-", f"u_core.reg[{index}]/CLK", scale * (150 + index % 90)))
    shift.append("end")
    return func, shift


class ClockReport(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.folder = Path(self.scratch.name)

    def tearDown(self):
        self.scratch.cleanup()

    def judge(self, func, shift, corner="SS"):
        paths = []
        for name, lines in (("func", func), ("shift", shift)):
            path = self.folder / f"clocks_{corner}_{name}.raw"
            path.write_text("\n".join(lines) + "\n")
            paths.append(str(path))
        report = self.folder / f"clocks_{corner}.txt"
        result = subprocess.run([sys.executable, str(SCRIPT), "--corner", corner, "--raw", *paths,
                                 "--report", str(report)], capture_output=True, text=True)
        text = report.read_text() if report.exists() else ""
        return result.returncode, text + result.stderr

    def assert_missed(self, func, shift, message, corner="SS"):
        code, output = self.judge(func, shift, corner)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, message)
        self.assertRegex(output, rf"clocks {corner}: FAIL")

    @staticmethod
    def move(lines, pin, nominal):
        """The sink line of pin, with a new arrival."""
        changed = []
        for line in lines:
            words = line.split()
            if words[0] == "sink" and words[5] == pin:
                line = sink(words[1], words[4], pin, nominal, kind=words[2], edge=words[3])
            changed.append(line)
        assert changed != lines, f"{pin} matches nothing"
        return changed

    def test_sound_trees_pass(self):
        for corner in ("SS", "FF"):
            code, output = self.judge(*sound_raw(corner), corner)
            self.assertEqual(code, 0, output)
            self.assertIn(f"clocks {corner}: PASS", output)
        self.assertRegex(self.judge(*sound_raw("SS"))[1],
                         r"core_clk skew at registers\s+20\.0 ps\s+at most 80 ps\s+pass")

    def test_core_skew(self):
        func, shift = sound_raw("SS")
        func = self.move(func, "u_core.reg[3]/CLK", 320)
        self.assert_missed(func, shift, r"core_clk skew at registers\s+90\.0 ps\s+at most 80 ps\s+MISS")

    def test_core_skew_with_sram_pins(self):
        # an SRAM clocked 95 ps before the latest SRAM pin and 90 ps before the latest register
        func, shift = sound_raw("SS")
        func = self.move(func, "u_ram[1].u_macro/clk", 160)
        code, output = self.judge(func, shift)
        self.assertRegex(output, r"core_clk skew at registers\s+20\.0 ps\s+at most 80 ps\s+pass")
        self.assert_missed(func, shift,
                           r"core_clk skew at registers and SRAM clock pins\s+95\.0 ps\s+at most 80 ps\s+MISS")

    def test_core_insertion(self):
        func, shift = sound_raw("SS")
        func = self.move(func, "u_core.reg[7]/CLK", 360)
        self.assert_missed(func, shift, r"core_clk insertion at registers\s+360\.0 ps\s+at most 350 ps\s+MISS")

    def test_sram_insertion(self):
        func, shift = sound_raw("SS")
        func = self.move(func, "u_ram[2].u_macro/clk", 370)
        self.assert_missed(func, shift, r"core_clk insertion at SRAM clock pins\s+370\.0 ps\s+at most 350 ps\s+MISS")

    def test_mem_clk_early(self):
        func, shift = sound_raw("SS")
        for line in [line for line in func if line.startswith("sink mem_clk ")]:
            words = line.split()
            func = self.move(func, words[5], (float(words[6]) + float(words[7])) / 2 - 45)
        self.assert_missed(func, shift,
                           r"mem_clk insertion at registers, earliest\s+251\.0 ps\s+at least 260 ps\s+MISS")

    def test_capture_register_off_the_mean(self):
        # 30 ps late: the skew stays inside 80 ps, the band does not
        func, shift = sound_raw("SS")
        func = self.move(func, "u_capture_bus.cap_out[100]/CLK", 327)
        self.assert_missed(func, shift,
                           r"mem_clk capture-bus registers from the mean\s+29\.\d ps\s+at most 25 ps\s+MISS")
        self.assertNotRegex(self.judge(func, shift)[1], r"mem_clk skew.*MISS")

    def test_output_register_off_the_mean(self):
        func, shift = sound_raw("SS")
        func = self.move(func, "u_output.out[3]/CLK", 212)
        self.assert_missed(func, shift, r"core_clk out_\* registers from the mean\s+2\d\.\d ps\s+at most 25 ps\s+MISS")

    def test_capture_register_lost(self):
        func, shift = sound_raw("SS")
        func = [line for line in func if "u_capture_bus.stage1[7]/" not in line]
        self.assert_missed(func, shift, r"mem_clk capture-bus registers found\s+513\s+exactly 514\s+MISS")

    def test_receive_insertion(self):
        func, shift = sound_raw("SS")
        func = self.move(func, "u_rx.rxb_fall[4]/CLK", 155)
        self.assert_missed(func, shift, r"rxb_clk insertion at registers\s+155\.0 ps\s+at most 150 ps\s+MISS")

    def test_unclocked_register(self):
        func, shift = sound_raw("SS")
        shift.insert(-1, "unclocked u_blender.held[3]/CLK")
        self.assert_missed(func, shift, r"registers without a clock, shift\s+1\s+none\s+MISS")

    def test_clock_missing(self):
        func, shift = sound_raw("SS")
        func = [line for line in func if "rxa_clk" not in line]
        self.assert_missed(func, shift, r"rxa_clk found in func with registers\s+0\s+at least 1\s+MISS")

    def test_band_judged_at_fast_corner(self):
        # insertion and skew are SS targets; the band holds at FF too
        func, shift = sound_raw("FF")
        func = self.move(func, "u_output.out[3]/CLK", 110)
        self.assert_missed(func, shift, r"core_clk out_\* registers from the mean.*MISS", corner="FF")
        self.assertRegex(self.judge(func, shift, "FF")[1], r"mem_clk insertion at registers, earliest.*SS only")

    def test_incomplete_raw(self):
        func, shift = sound_raw("SS")
        self.assert_missed(func[:-1], shift, r"incomplete")

    def test_unreadable_figure(self):
        func, shift = sound_raw("SS")
        func = [line.replace("u_output.out[0]/CLK 228.000", "u_output.out[0]/CLK ---") for line in func]
        self.assert_missed(func, shift, r"'---' is no number")

    def test_wrong_corner(self):
        func, shift = sound_raw("FF")
        self.assert_missed(func, shift, r"a raw report of FF given for SS")

    def test_missing_design(self):
        report = self.folder / "clocks_SS.txt"
        result = subprocess.run([sys.executable, str(SCRIPT), "--corner", "SS", "--def", str(self.folder / "none.def"),
                                 "--lef", str(self.folder / "none.lef"), "--liberty", str(self.folder / "none.lib"),
                                 "--rc", str(self.folder / "none.tcl"),
                                 "--sdc", "func=constraints/func.sdc", "shift=constraints/shift.sdc",
                                 "--work", str(self.folder), "--report", str(report)],
                                capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("missing input", report.read_text())


if __name__ == "__main__":
    unittest.main()
