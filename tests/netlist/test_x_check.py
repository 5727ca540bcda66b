"""The reset check passes both netlists and fails copies whose core or mem reset pin reaches nothing."""

import re
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SYNTH = ROOT / "build/flow/synth/fde_slice.v"
PLACED = ROOT / "build/flow/fde_slice.placed.v"


def x_check(scratch, netlists):
    listed = " ".join(f"{name}:{path}" for name, path in netlists.items())
    command = ["make", "--no-print-directory", "-f", "tools/sim.mk", "x-check",
               f"SIM_BUILD={scratch}/sim", f"SIM_CHECKS={scratch}/checks", f"X_CHECK_NETLISTS={listed}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    reports = {}
    for name in netlists:
        report = Path(scratch) / f"checks/x_check_{name}.txt"
        reports[name] = report.read_text() if report.exists() else ""
    return result.returncode, result.stdout + result.stderr, reports


class XCheck(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        for path in (SYNTH, PLACED):
            if not path.exists():
                raise AssertionError(f"{path} is missing: synthesize and place the design first")

    def test_both_netlists_pass(self):
        with tempfile.TemporaryDirectory() as scratch:
            code, output, reports = x_check(scratch, {"synth": SYNTH, "placed": PLACED})
        self.assertEqual(code, 0, output)
        for name, report in reports.items():
            self.assertIn("x check: PASS", report, name)
            self.assertRegex(report, r"before reset: out_valid x", name)

    def cut_reset(self, scratch, pin):
        """A copy of the synthesized netlist whose reset pin's only reader is tied inactive."""
        text = SYNTH.read_text()
        readers = re.findall(r"\.\w+\(%s\)" % pin, text)
        self.assertEqual(len(readers), 1, readers)
        cut = Path(scratch) / f"{pin}_cut.v"
        cut.write_text(text.replace(readers[0], readers[0].replace(pin, "1'b1")))
        return cut

    def test_core_reset_cut_fails(self):
        # the core logic never leaves X
        with tempfile.TemporaryDirectory() as scratch:
            code, output, reports = x_check(scratch, {"cut": self.cut_reset(scratch, "core_rst_n")})
        self.assertNotEqual(code, 0, output)
        self.assertRegex(reports["cut"], r"core edge 3: out_valid x, out_block_start x, reg_ack x")
        self.assertIn("x check: FAIL", reports["cut"])

    def test_mem_reset_cut_fails(self):
        # the unknown capture valid passes straight through
        with tempfile.TemporaryDirectory() as scratch:
            code, output, reports = x_check(scratch, {"cut": self.cut_reset(scratch, "mem_rst_n")})
        self.assertNotEqual(code, 0, output)
        self.assertRegex(reports["cut"], r"mem edge 3: cap_out_valid x")
        self.assertNotRegex(reports["cut"], r"core edge")
        self.assertIn("x check: FAIL", reports["cut"])

    def test_missing_netlist_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            code, output, reports = x_check(scratch, {"none": Path(scratch) / "none.v"})
        self.assertNotEqual(code, 0, output)
        self.assertEqual(reports["none"], "")


if __name__ == "__main__":
    unittest.main()
