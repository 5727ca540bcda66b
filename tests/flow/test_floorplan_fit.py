"""The floorplan step takes the fixed die and core of flow/config.mk, writes them for the synthesized netlist, and
stops on a copy of that netlist with 600 more scan flops, which no longer fits them at the utilization."""

import os
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NETLIST = ROOT / "build/flow/synth/fde_slice.v"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = [LEF_DIR / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] + [
    LEF_DIR / f"{master}.lef"
    for master in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x64", "fakeram7_64x28")
]


def setting(name):
    text = (ROOT / "flow/config.mk").read_text()
    found = re.search(rf"^export {name} = (.+)$", text, re.M)
    if not found:
        raise AssertionError(f"flow/config.mk sets no {name}")
    return found.group(1).split()


def floorplan(netlist, folder):
    command = [sys.executable, str(ROOT / "flow/floorplan.py"), "--netlist", str(netlist), "--lef", *map(str, LEFS),
               "--utilization", *setting("FLOORPLAN_UTILIZATION"), "--die", *setting("FLOORPLAN_DIE"),
               "--core", *setting("FLOORPLAN_CORE"), "--outline", str(folder / "outline.tcl"),
               "--pins", str(folder / "pins.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


class FloorplanFit(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        if not NETLIST.exists():
            raise AssertionError(f"{NETLIST} is missing: synthesize the design first")
        cls.scratch = tempfile.TemporaryDirectory()
        cls.folder = Path(cls.scratch.name)

    @classmethod
    def tearDownClass(cls):
        cls.scratch.cleanup()

    def test_synthesized_netlist_takes_the_fixed_outline(self):
        code, output = floorplan(NETLIST, self.folder)
        self.assertEqual(code, 0, output)
        die = setting("FLOORPLAN_DIE")
        core = setting("FLOORPLAN_CORE")
        outline = (self.folder / "outline.tcl").read_text()
        self.assertIn(f"set ::env(DIE_AREA) {{0 0 {die[0]} {die[1]}}}", outline)
        self.assertIn(f"set ::env(CORE_AREA) {{{' '.join(core)}}}", outline)
        used = float(re.search(r"utilization ([0-9.]+)%", output).group(1))
        self.assertLessEqual(used, float(setting("FLOORPLAN_UTILIZATION")[0]))

    def test_larger_netlist_stops(self):
        text = NETLIST.read_text()
        extra = "".join(f"  DFFHQNx1_ASAP7_75t_R fit_probe_{index} (\n  );\n" for index in range(600))
        end = text.rindex("endmodule")
        grown = self.folder / "grown.v"
        grown.write_text(text[:end] + extra + text[end:])
        code, output = floorplan(grown, self.folder)
        self.assertNotEqual(code, 0, output)
        self.assertIn("the netlist does not fit the fixed core", output)


if __name__ == "__main__":
    unittest.main()
