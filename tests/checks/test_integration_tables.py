"""The integration tables come from a small sound layout, and each unreadable input stops them."""

import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/integration_tables.py"

# one pin of each interface: name, x, y, layer, in nm on a 20 x 10 um die
PINS = [
    ("rxa_data[0]", 1000, 10000, "M5"), ("rxa_frame", 2000, 10000, "M5"), ("rxa_clk", 1500, 10000, "M7"),
    ("rxb_data[0]", 4000, 10000, "M5"), ("rxb_frame", 5000, 10000, "M5"), ("rxb_clk", 4500, 10000, "M7"),
    ("cap_in_data[0]", 0, 1000, "M4"), ("cap_in_valid", 0, 1100, "M6"), ("mem_clk", 0, 1200, "M6"),
    ("cap_out_data[0]", 20000, 1000, "M4"), ("cap_out_valid", 20000, 1100, "M6"),
    ("out_sample[0]", 20000, 6000, "M4"), ("out_valid", 20000, 6480, "M6"), ("out_block_start", 20000, 6960, "M4"),
    ("reg_req", 12000, 0, "M5"), ("reg_addr[0]", 12480, 0, "M7"), ("core_clk", 10000, 0, "M7"),
    ("core_rst_n", 9000, 0, "M5"), ("scan_clk", 8500, 0, "M7"), ("scan_mode", 8000, 0, "M5"),
    ("scan_en", 7500, 0, "M7"), ("scan_in[0]", 3000, 0, "M5"), ("scan_out[0]", 17000, 0, "M5"),
]

COMPONENTS = [
    "- head SDFHx1_ASAP7_75t_R + PLACED ( 3000 2000 ) N ;",
    "- tail SDFHx1_ASAP7_75t_R + PLACED ( 9000 2000 ) N ;",
    "- in_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 300 ) N ;",
    "- out_buffer BUFx2_ASAP7_75t_R + PLACED ( 17000 300 ) N ;",
    "- u_ram fakeram7_64x28 + FIXED ( 5000 3000 ) FN ;",
]

NETS = [
    "- scan_in[0] ( PIN scan_in[0] ) ( in_buffer A ) + USE SIGNAL ;",
    "- chain_head ( in_buffer Y ) ( head SI ) + USE SIGNAL ;",
    "- chain_middle ( head QN ) ( tail SI ) + USE SIGNAL ;",
    "- chain_end ( tail QN ) ( out_buffer A ) + USE SIGNAL ;",
    "- chain_tail ( PIN scan_out[0] ) ( out_buffer Y ) + USE SIGNAL ;",
]

CHAINS = ["chain\tposition\tclock\tedge\tinstance", "0\t0\tcore_clk\trise\thead", "0\t1\tcore_clk\trise\ttail"]


def layout_text(pins=PINS, nets=NETS):
    lines = ["VERSION 5.8 ;", "DESIGN fde_slice ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 20000 10000 ) ;"]
    lines += [f"ROW ROW_{index} asap7sc7p5t 540 {540 + 270 * index} N DO 350 BY 1 STEP 54 0 ;" for index in range(33)]
    lines += [f"COMPONENTS {len(COMPONENTS)} ;", *("    " + line for line in COMPONENTS), "END COMPONENTS"]
    lines.append(f"PINS {len(pins) + 2} ;")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}", "      + PORT"]
        lines += [f"        + LAYER M9 ( {offset - 800} -4000 ) ( {offset + 800} 4000 )" for offset in (0, -8000)]
        lines.append(f"        + FIXED ( {18000 if name == 'VDD' else 15000} 5000 ) N ;")
    for name, x, y, layer in pins:
        # The stitch leaves scan_out on a net of its own name.
        net = "chain_tail" if name == "scan_out[0]" else name
        lines += [f"    - {name} + NET {net} + DIRECTION INPUT + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} ( -12 -12 ) ( 12 12 )", f"        + FIXED ( {x} {y} ) N ;"]
    lines.append("END PINS")
    lines += [f"NETS {len(nets)} ;", *("    " + line for line in nets), "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def clock_report(corner, design, parasitics, sinks=None):
    sinks = sinks or [
        "func   core_clk  registers                   2    200.0    210.0    220.0    20.0     231.0      -",
        "func   core_clk  SRAM clock pins             1    230.0    230.0    230.0       -     241.0      -",
        "shift  scan_clk  registers                   2    150.0    160.0    170.0    20.0     180.0      -",
    ]
    return "\n".join([
        f"Clock trees at {corner}: {design}, parasitics {parasitics}",
        "",
        "mode   clock     sinks                   count      min     mean      max    skew  late max   band",
        *sinks,
        "",
        f"clocks {corner}: PASS, 3 of 3 checks met",
    ]) + "\n"


class IntegrationTables(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.folder = Path(self.scratch.name)
        self.design = self.folder / "fde_slice.def"
        self.parasitics = self.folder / "fde_slice.spef"
        self.lef = self.folder / "sram.lef"
        self.chains = self.folder / "scan_chains.tsv"
        self.out = self.folder / "tables.rst"
        self.design.write_text(layout_text())
        self.parasitics.write_text("*SPEF\n")
        self.lef.write_text("MACRO fakeram7_64x28\n  SIZE 14.630 BY 6.000 ;\nEND fakeram7_64x28\n")
        self.chains.write_text("\n".join(CHAINS) + "\n")
        self.reports = []
        for corner in ("SS", "FF"):
            report = self.folder / f"clocks_{corner}.txt"
            report.write_text(clock_report(corner, self.design, self.parasitics))
            self.reports.append(report)
        self.age(self.design, self.parasitics)

    def tearDown(self):
        self.scratch.cleanup()

    def age(self, *paths):
        for path in paths:
            os.utime(path, (1_000_000_000, 1_000_000_000))

    def run_tables(self):
        result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(self.design), "--lef", str(self.lef),
                                 "--chains", str(self.chains), "--clocks", *map(str, self.reports),
                                 "--commit", "abc1234", "--out", str(self.out)], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def assert_fails(self, message):
        code, output = self.run_tables()
        self.assertEqual(code, 1, output)
        self.assertRegex(output, message)
        self.assertFalse(self.out.exists())

    def test_sound_layout(self):
        code, output = self.run_tables()
        self.assertEqual(code, 0, output)
        text = self.out.read_text()
        self.assertTrue(text.startswith(".. Generated by make integration-tables"))
        self.assertIn("layout of commit abc1234", text.splitlines()[0])
        self.assertRegex(text, r"- band A clock\n\s+- ``rxa_clk``\n\s+- north\n\s+- M7\n\s+- 1\n\s+- 1\.500\n")
        self.assertRegex(text, r"- ``VDD``\n\s+- M9\n\s+- 2\n\s+- 1\.60\n\s+- 8\.00\n\s+- 9\.20\n\s+- 1\.00 to 9\.00")
        self.assertRegex(text, r"- ``scan_in\[0\]``\n\s+- ``scan_out\[0\]``")
        self.assertRegex(text, r"- ``core_clk``\n\s+- SRAM clock pins\n\s+- 1\n\s+- 230\.0")

    def test_missing_clock_report(self):
        self.reports[1].unlink()
        self.assert_fails("cannot read the clock report of FF")

    def test_unreadable_clock_line(self):
        self.reports[0].write_text(clock_report("SS", self.design, self.parasitics, ["func core_clk registers two"]))
        self.assert_fails("unreadable line")

    def test_clock_report_older_than_layout(self):
        self.age(*self.reports)
        os.utime(self.design, (2_000_000_000, 2_000_000_000))
        self.assert_fails("older than")

    def test_clock_report_of_another_layout(self):
        self.reports[0].write_text(clock_report("SS", self.folder / "other.def", self.parasitics))
        self.assert_fails("made from")

    def test_chain_flop_not_in_layout(self):
        self.chains.write_text("\n".join(CHAINS[:2] + ["0\t1\tcore_clk\trise\tgone"]) + "\n")
        self.assert_fails("gone is not in the layout")

    def test_scan_port_off_the_chain(self):
        self.design.write_text(layout_text(nets=NETS[:1] + NETS[2:]))
        self.age(self.design)
        self.assert_fails("no scan pin reaches head")

    def test_pin_of_no_interface(self):
        self.design.write_text(layout_text(pins=PINS + [("spare", 19000, 0, "M5")]))
        self.age(self.design)
        self.assert_fails("pin spare belongs to 0 interfaces")

    def test_empty_record(self):
        self.chains.write_text(CHAINS[0] + "\n")
        self.assert_fails("no chain")


if __name__ == "__main__":
    unittest.main()
