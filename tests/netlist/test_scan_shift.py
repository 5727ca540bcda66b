"""The scan shift passes the final netlist and fails copies with a broken chain or a record out of order."""

import csv
import os
import re
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# CI has only the placed design and checks the placement stitch, so it names that netlist and record.
NETLIST = ROOT / os.environ.get("SCAN_NETLIST", "build/flow/final/fde_slice.v")
CHAINS = ROOT / os.environ.get("SCAN_CHAINS", "build/flow/scan_chains.tsv")
BROKEN_CHAIN = 3


def scan_shift(scratch, netlist=NETLIST, chains=CHAINS):
    command = ["make", "--no-print-directory", "-f", "tools/sim.mk", "scan-shift",
               f"SIM_BUILD={scratch}/sim", f"SIM_CHECKS={scratch}/checks",
               f"SIM_SCAN_NETLIST={netlist}", f"SIM_SCAN_CHAINS={chains}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    report = Path(scratch) / "checks/scan_shift.txt"
    return result.returncode, result.stdout + result.stderr, report.read_text() if report.exists() else ""


def pin_place(text, name, pin):
    """Start, end and net of one pin's connection on an instance."""
    instance = re.search(r"\s\\?%s\s+\((.*?)\);" % re.escape(name), text, re.S)
    if instance is None:
        raise AssertionError(f"{name} is not in the netlist")
    connection = re.search(r"\.%s\(([^)]*)\)" % pin, instance.group(1))
    if connection is None:
        raise AssertionError(f"{name} has no pin {pin}")
    return instance.start(1) + connection.start(1), instance.start(1) + connection.end(1), connection.group(1)


def swap_scan_inputs(text, first, second):
    """Give each of two flops the other's scan input."""
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(
        pin_place(text, name, "SI") for name in (first, second))
    return (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])


def tie_scan_enable(text, name):
    """Hold one flop's scan enable low."""
    start, end, _ = pin_place(text, name, "SE")
    return text[:start] + "1'b0" + text[end:]


def chain_row(report, chain):
    found = re.search(r"^%d\s+\S+\s+(\d+).*\s(pass|FAIL)$" % chain, report, re.M)
    if found is None:
        raise AssertionError(f"no row for chain {chain} in\n{report}")
    return found.group(2)


class ScanShift(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        for path in (NETLIST, CHAINS):
            if not path.exists():
                raise AssertionError(f"{path} is missing: build the layout first")
        with open(CHAINS, newline="") as record:
            cls.chain = [row["instance"] for row in csv.DictReader(record, delimiter="\t")
                         if int(row["chain"]) == BROKEN_CHAIN]

    def test_stitched_netlist_passes(self):
        with tempfile.TemporaryDirectory() as scratch:
            code, output, report = scan_shift(scratch)
        self.assertEqual(code, 0, output)
        self.assertEqual(len(re.findall(r" pass$", report, re.M)), 16, report)
        self.assertIn("scan shift: PASS, 16 chains", report)

    def test_scan_enable_cut_fails(self):
        # position 100 of one chain loses its scan enable, so it takes its functional input and the chain breaks there
        with tempfile.TemporaryDirectory() as scratch:
            broken = Path(scratch) / "cut.v"
            text = NETLIST.read_text()
            broken.write_text(tie_scan_enable(text, self.chain[100]))
            code, output, report = scan_shift(scratch, netlist=broken)
        self.assertNotEqual(code, 0, output)
        self.assertEqual(chain_row(report, BROKEN_CHAIN), "FAIL")
        self.assertEqual(chain_row(report, BROKEN_CHAIN + 1), "pass")
        self.assertIn("scan shift: FAIL, 1 of 16 chains", report)

    def test_swapped_scan_inputs_fail(self):
        # positions 100 and 104 of one chain trade scan inputs, which the record check finds before the run
        with tempfile.TemporaryDirectory() as scratch:
            broken = Path(scratch) / "swapped.v"
            text = NETLIST.read_text()
            changed = swap_scan_inputs(text, self.chain[100], self.chain[104])
            self.assertNotEqual(changed, text)
            broken.write_text(changed)
            code, output, report = scan_shift(scratch, netlist=broken)
        self.assertNotEqual(code, 0, output)
        self.assertIn(f"chain {BROKEN_CHAIN}: position 100", output)
        self.assertEqual(report, "")

    def test_record_out_of_order_fails(self):
        # the record names positions 100 and 104 of one chain the other way round, the netlist is unchanged
        with tempfile.TemporaryDirectory() as scratch:
            record = Path(scratch) / "chains.tsv"
            lines = CHAINS.read_text().splitlines(keepends=True)
            row = {tuple(line.split("\t")[:2]): index for index, line in enumerate(lines)}
            first, second = row[(str(BROKEN_CHAIN), "100")], row[(str(BROKEN_CHAIN), "104")]
            (first_head, first_name), (second_head, second_name) = (lines[first].rsplit("\t", 1),
                                                                    lines[second].rsplit("\t", 1))
            lines[first] = f"{first_head}\t{second_name}"
            lines[second] = f"{second_head}\t{first_name}"
            record.write_text("".join(lines))
            code, output, report = scan_shift(scratch, chains=record)
        self.assertNotEqual(code, 0, output)
        self.assertIn(f"chain {BROKEN_CHAIN}: position 100", output)
        self.assertEqual(report, "")

    def test_missing_chain_record_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            code, output, report = scan_shift(scratch, chains=Path(scratch) / "none.tsv")
        self.assertNotEqual(code, 0, output)
        self.assertEqual(report, "")


if __name__ == "__main__":
    unittest.main()
