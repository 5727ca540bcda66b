"""The hold correlation passes sound flow and sign-off timing and fails each fault planted in a copy of it."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/hold_correlation.py"
CORNERS = {"FF": "fast", "SS": "slow"}
MODES = {"func": "core_clk", "shift": "scan_clk"}


def endpoints(corner):
    """Pin, cell, flow slack and sign-off slack in ps; sign-off is up to 2.4 ps more pessimistic under 30 ps."""
    offset = 0.0 if corner == "FF" else 25.0
    found = []
    for index in range(40):
        flow = offset + 12.0 + index
        signoff = flow - (index % 5) * 0.6
        found.append((f"u_core.reg[{index}]$_DFF_P_/SI", "SDFHx1_ASAP7_75t_R", flow, signoff))
    for index in range(6):
        flow = offset + 20.0 + index
        found.append((f"u_ram.u_macro/wd_in[{index}]", "fakeram7_64x28", flow, flow - 1.0))
    found.append(("out_valid", "output", offset + 40.0, offset + 49.0))
    return found


def flow_file(rows, clock):
    lines = [f"min_delay/hold group {clock}", "", "                                     Required  Actual",
             "Endpoint                               Delay   Delay   Slack",
             "------------------------------------------------------------"]
    for pin, cell, flow, _ in rows:
        lines.append(f"{pin} ({cell})  150.00  {150 + flow:.2f}   {flow:.2f} (MET)")
    return "\n".join(lines) + "\n"


def signoff_file(rows):
    lines = []
    for pin, _, _, signoff in rows:
        role = "output hold" if "/" not in pin else "hold"
        port = "0" if "/" in pin else "1"
        lines.append(f"slack\tmin\t{role}\t{port}\t{signoff / 1000:.6f}\t{pin}\tu_core.start/QN")
    lines.append(f"worst\tmin\t{min(row[3] for row in rows) / 1000:.6f}")
    lines.append("end")
    return "\n".join(lines) + "\n"


class HoldCorrelation(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.flow = Path(self.scratch.name) / "eco"
        self.signoff = Path(self.scratch.name) / "signoff"
        self.flow.mkdir()
        items = []
        for mode, clock in MODES.items():
            for corner, name in CORNERS.items():
                rows = endpoints(corner)
                (self.flow / f"{mode}.{name}.{clock}.hold.ends").write_text(flow_file(rows, clock))
                folder = self.signoff / "timing" / mode / corner
                folder.mkdir(parents=True)
                (folder / "sta.tsv").write_text(signoff_file(rows))
                worst = min(row[3] for row in rows if "/" in row[0])
                items.append({"name": f"hold/{mode}/{corner}", "status": "pass",
                              "text": f"{worst / 1000:.6g} ns (at least 0), a to b"})
        report = {"checks": {"slack": {"status": "pass", "items": items}}}
        (self.signoff / "report.json").write_text(json.dumps(report))

    def tearDown(self):
        self.scratch.cleanup()

    def judge(self, *extra):
        result = subprocess.run([sys.executable, str(SCRIPT), "--flow", str(self.flow), "--signoff", str(self.signoff),
                                 "--spread-allowance", "2", *extra], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_sound(self):
        code, text = self.judge("--margin", "10")
        self.assertEqual(code, 0, text)
        self.assertIn("hold correlation: PASS, 188 pairs", text)
        self.assertIn("func FF: +2.40 at u_core.reg[", text)
        self.assertIn("rounded up: 4 ps", text)

    def test_margin_too_small(self):
        code, text = self.judge("--margin", "3")
        self.assertEqual(code, 1, text)
        self.assertIn("over the flow's 3 ps", text)

    def test_unparsed_line(self):
        path = self.flow / "func.fast.core_clk.hold.ends"
        path.write_text(path.read_text().replace("(MET)", "MET", 1))
        code, text = self.judge()
        self.assertEqual(code, 1, text)
        self.assertIn("unparsed line", text)

    def test_missing_corner(self):
        (self.flow / "shift.slow.scan_clk.hold.ends").unlink()
        code, text = self.judge()
        self.assertEqual(code, 1, text)
        self.assertIn("no shift.slow.*.hold.ends", text)

    def test_incomplete_signoff(self):
        path = self.signoff / "timing/func/SS/sta.tsv"
        path.write_text(path.read_text().replace("end\n", ""))
        code, text = self.judge()
        self.assertEqual(code, 1, text)
        self.assertIn("no end line", text)

    def test_report_disagrees(self):
        path = self.signoff / "report.json"
        path.write_text(path.read_text().replace("hold/func/FF\", \"status\": \"pass\", \"text\": \"0.",
                                                 "hold/func/FF\", \"status\": \"pass\", \"text\": \"1."))
        code, text = self.judge()
        self.assertEqual(code, 1, text)
        self.assertIn("report.json", text)

    def test_unpaired(self):
        path = self.flow / "shift.fast.scan_clk.hold.ends"
        path.write_text(path.read_text().replace("u_core.reg[7]$", "u_core.other[7]$"))
        code, text = self.judge()
        self.assertEqual(code, 1, text)
        self.assertIn("shift FF: 2 unpaired endpoints", text)

    def test_no_pairs(self):
        path = self.flow / "func.slow.core_clk.hold.ends"
        path.write_text(path.read_text().replace("u_", "x_").replace("out_valid", "x_valid"))
        code, text = self.judge()
        self.assertEqual(code, 1, text)
        self.assertIn("no endpoint in both", text)


if __name__ == "__main__":
    unittest.main()
