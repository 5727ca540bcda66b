"""The cell check passes the placed design and fails copies with too many SLVT cells or a wrong outline."""

import os
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLACED = ROOT / "build/flow/fde_slice.placed.def"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
CELL_LEFS = [LEF_DIR / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
MACRO_LEFS = [LEF_DIR / f"{master}.lef" for master in
              ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x64", "fakeram7_64x28")]


def check(def_file, lefs=CELL_LEFS + MACRO_LEFS):
    command = [sys.executable, str(ROOT / "scripts/check_cells.py"), "--def", str(def_file), "--lef", *map(str, lefs)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


class CheckCells(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        if not PLACED.exists():
            raise AssertionError(f"{PLACED} is missing: place the design first")
        cls.text = PLACED.read_text()
        cls.scratch = tempfile.TemporaryDirectory()

    @classmethod
    def tearDownClass(cls):
        cls.scratch.cleanup()

    def planted(self, name, text):
        self.assertNotEqual(text, self.text, "the fault changed nothing")
        path = Path(self.scratch.name) / name
        path.write_text(text)
        return path

    def test_placed_design_passes(self):
        code, output = check(PLACED)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"check cells: PASS, SLVT \d+\.\d%")

    def test_slvt_over_limit(self):
        # every second RVT logic cell becomes its SLVT twin, which puts the share well over 35%
        count = 0

        def to_slvt(found):
            nonlocal count
            count += 1
            return found.group(1) + ("SL" if count % 2 else "R") + " "

        text = re.sub(r"^(\s*- \S+ (?!TAPCELL)\w+_ASAP7_75t_)R ", to_slvt, self.text, flags=re.M)
        code, output = check(self.planted("slvt.def", text))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"SLVT cells are \d+\.\d% of standard cells, over 35%")

    def test_outline_turned(self):
        # the die stands on its short edge
        text = re.sub(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", r"DIEAREA ( 0 0 ) ( \2 \1 )", self.text, count=1, flags=re.M)
        code, output = check(self.planted("turned.def", text))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"outline aspect 0\.5\d+ is not 2:1")

    def test_macro_without_lef_fails(self):
        code, output = check(PLACED, lefs=CELL_LEFS)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"no LEF for fake")

    def test_missing_def_fails(self):
        code, output = check(Path(self.scratch.name) / "none.def")
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read the design", output)


if __name__ == "__main__":
    unittest.main()
