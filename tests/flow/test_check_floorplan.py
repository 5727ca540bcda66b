"""The floorplan check passes the placed design and fails each kind of fault planted in a copy."""

import os
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLACED = ROOT / "build/flow/fde_slice.placed.def"
CONFIG = ROOT / "flow/config.mk"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = [LEF_DIR / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] + [
    LEF_DIR / f"{master}.lef"
    for master in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x64", "fakeram7_64x28")
]


def check(def_file, config=CONFIG):
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(def_file),
               "--config", str(config), "--lef", *map(str, LEFS)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class CheckFloorplan(unittest.TestCase):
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

    def assert_caught(self, path, message, config=CONFIG):
        code, output = check(path, config)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, message)

    def chain_tail(self, chain):
        # the last flop of a chain, found back through the buffers before scan_out
        reader = f"scan_chain{chain}_out_buffer"
        while True:
            net = re.search(rf"^    - \S+ ([^;]*\( {re.escape(reader)} A \)[^;]*);", self.text, re.M)
            tail = re.search(r"\( (\S+) QN \)", net.group(1))
            if tail:
                return tail.group(1)
            reader = re.search(r"\( (\S+) Y \)", net.group(1)).group(1)

    def repeated_link(self, reaches_flop=True):
        # a scan link rerouted through a hold buffer and two inverters, as repair leaves it after routing
        net = re.search(r"^    - (\S+) \( (\S+) A \) \( (\S+) QN \) \( (\S+) SI \) \+ USE SIGNAL ;", self.text, re.M)
        name, load, flop, follower = net.groups()
        place = re.search(rf"^    - {re.escape(flop)} \S+ (\+ PLACED \( -?\d+ -?\d+ \) \w+) ;", self.text, re.M).group(1)
        cells = [f"    - scan_hold HB1xp67_ASAP7_75t_R {place} ;",
                 f"    - scan_invert_a INVx1_ASAP7_75t_R {place} ;",
                 f"    - scan_invert_b INVx1_ASAP7_75t_R {place} ;"]
        end = f" ( {follower} SI )" if reaches_flop else ""
        nets = [f"    - {name} ( {load} A ) ( {flop} QN ) ( scan_hold A ) + USE SIGNAL ;",
                "    - scan_held ( scan_hold Y ) ( scan_invert_a A ) + USE SIGNAL ;",
                "    - scan_inverted ( scan_invert_a Y ) ( scan_invert_b A ) + USE SIGNAL ;",
                f"    - scan_restored ( scan_invert_b Y ){end} + USE SIGNAL ;"]
        text = self.text.replace(net.group(0), nets[0], 1)
        text = text.replace("END COMPONENTS", "\n".join(cells) + "\nEND COMPONENTS", 1)
        return text.replace("END NETS", "\n".join(nets[1:]) + "\nEND NETS", 1)

    def test_placed_design_passes(self):
        code, output = check(PLACED)
        self.assertEqual(code, 0, output)
        self.assertIn("0 problems", output)

    def test_pin_on_wrong_edge(self):
        # rxa_clk moves from the north edge to the bottom of the die
        text = re.sub(r"(- rxa_clk .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) )N",
                      r"\g<1>0\3N", self.text, count=1, flags=re.S)
        self.assert_caught(self.planted("pin.def", text), r"pin rxa_clk is on the south edge")

    def test_macro_facing_away(self):
        # the calibration SRAM turns its pins to the east, away from the blender
        text = re.sub(r"(- u_blender\.u_ram\.u_macro fakeram_256x64 \+ \w+ \( -?\d+ -?\d+ \) )N",
                      r"\1FN", self.text, count=1)
        self.assert_caught(self.planted("orient.def", text), r"macro u_blender\.u_ram\.u_macro faces its pins east")

    def test_cell_in_keep_out(self):
        # a scan flop lands right beside the overlap SRAM
        macro = re.search(r"- u_overlap\.u_ram\.u_macro \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", self.text)
        x, y = int(macro.group(1)), int(macro.group(2))
        text = re.sub(r"(- \S+ SDFHx1_ASAP7_75t_R \+ PLACED \( )-?\d+ -?\d+( \))",
                      rf"\g<1>{x - 540} {y + 2700}\2", self.text, count=1)
        self.assert_caught(self.planted("keep_out.def", text), r"stands in the keep-out of u_overlap")

    def test_chain_cut(self):
        # the first flop of chain 3 loses its scan input
        net = re.search(r"^    - scan_chain3_head .*?\( (\S+) SI \)", self.text, re.M)
        self.assertIsNotNone(net)
        text = self.text.replace(f"( {net.group(1)} SI ) + USE SIGNAL", "+ USE SIGNAL", 1)
        self.assert_caught(self.planted("chain.def", text), r"chain 3 does not run from scan_in\[3\]")

    def test_falling_flop_behind_rising(self):
        # the tail of the rxa chain becomes a falling-edge flop
        tail = self.chain_tail(14)
        text = re.sub(rf"(- {re.escape(tail)} )SDFH", r"\1SDFL", self.text, count=1)
        self.assert_caught(self.planted("edge.def", text), r"chain 14 has a falling-edge flop behind a rising-edge one")

    def test_chain_through_buffer_and_inverters(self):
        code, output = check(self.planted("repeated.def", self.repeated_link()))
        self.assertEqual(code, 0, output)
        self.assertIn("16 scan chains, 0 problems", output)

    def test_chain_cut_past_buffer(self):
        text = self.repeated_link(reaches_flop=False)
        self.assert_caught(self.planted("repeated_cut.def", text), r"chain \d+ does not run from scan_in")

    def test_chain_ending_on_synchronizer(self):
        # the tail of a mem_clk chain takes the name of a synchronizer's first stage
        tail = self.chain_tail(13)
        text = re.sub(rf"([-(] ){re.escape(tail)} ", r"\1u_mem_reset_sync.sync_stage1_tail ", self.text)
        self.assert_caught(self.planted("sync_tail.def", text), r"chain 13 ends on the synchronizer stage")

    def test_signals_on_supply_layers(self):
        config = Path(self.scratch.name) / "config.mk"
        config.write_text(CONFIG.read_text().replace("MAX_ROUTING_LAYER = M7", "MAX_ROUTING_LAYER = M9"))
        self.assert_caught(PLACED, r"signal routing is not held to M1 to M7", config)


if __name__ == "__main__":
    unittest.main()
