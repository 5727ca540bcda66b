"""The SRAM view copier removes internal power and refuses a view that has none."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "sram_views.py"

VIEW = """library (ram) {
  cell (ram) {
    pin (clk) {
      internal_power () {
        rise_power (t) { values ("1.0, 1.0") }
        fall_power (t) { values ("1.0, 1.0") }
      }
    }
    cell_leakage_power : 128.9;
  }
}
"""


class SramViews(unittest.TestCase):
    def run_script(self, text):
        folder = Path(tempfile.mkdtemp())
        (folder / "ram.lib").write_text(text)
        done = subprocess.run([sys.executable, str(SCRIPT), "--lib", str(folder / "ram.lib"), "--out", str(folder / "out")],
                              capture_output=True, text=True)
        return done, folder / "out" / "ram.lib"

    def test_removes_internal_power(self):
        done, copy = self.run_script(VIEW)
        self.assertEqual(done.returncode, 0, done.stderr)
        text = copy.read_text()
        self.assertNotIn("internal_power", text)
        self.assertIn("cell_leakage_power : 128.9", text)

    def test_refuses_view_without_internal_power(self):
        done, _ = self.run_script(VIEW.replace("internal_power", "timing"))
        self.assertNotEqual(done.returncode, 0)
        self.assertIn("no internal power", done.stderr + done.stdout)


if __name__ == "__main__":
    unittest.main()
