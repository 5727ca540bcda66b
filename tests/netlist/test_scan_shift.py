"""The scan shift passes the stitched netlist and fails a copy with two scan inputs swapped."""

import csv
import re
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NETLIST = ROOT / "build/flow/fde_slice.placed.v"
CHAINS = ROOT / "build/flow/scan_chains.tsv"
BROKEN_CHAIN = 3


def scan_shift(scratch, netlist=NETLIST, chains=CHAINS):
    command = ["make", "--no-print-directory", "-f", "tools/sim.mk", "scan-shift",
               f"SIM_BUILD={scratch}/sim", f"SIM_CHECKS={scratch}/checks",
               f"SIM_PLACED_NETLIST={netlist}", f"SIM_SCAN_CHAINS={chains}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    report = Path(scratch) / "checks/scan_shift.txt"
    return result.returncode, result.stdout + result.stderr, report.read_text() if report.exists() else ""


def swap_scan_inputs(text, first, second):
    """Give each of two flops the other's scan input."""
    places = []
    for name in (first, second):
        instance = re.search(r"\s\\?%s\s+\((.*?)\);" % re.escape(name), text, re.S)
        if instance is None:
            raise AssertionError(f"{name} is not in the netlist")
        scan_input = re.search(r"\.SI\(([^)]*)\)", instance.group(1))
        if scan_input is None:
            raise AssertionError(f"{name} has no scan input")
        places.append((instance.start(1) + scan_input.start(1), instance.start(1) + scan_input.end(1), scan_input.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(places)
    return (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])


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
                raise AssertionError(f"{path} is missing: place the design first")
        with open(CHAINS, newline="") as record:
            cls.chain = [row["instance"] for row in csv.DictReader(record, delimiter="\t")
                         if int(row["chain"]) == BROKEN_CHAIN]

    def test_stitched_netlist_passes(self):
        with tempfile.TemporaryDirectory() as scratch:
            code, output, report = scan_shift(scratch)
        self.assertEqual(code, 0, output)
        self.assertEqual(len(re.findall(r" pass$", report, re.M)), 16, report)
        self.assertIn("scan shift: PASS, 16 chains", report)

    def test_swapped_scan_inputs_fail(self):
        # positions 100 and 104 of one chain trade scan inputs: four flops close into a loop and the chain is short
        with tempfile.TemporaryDirectory() as scratch:
            broken = Path(scratch) / "swapped.v"
            text = NETLIST.read_text()
            changed = swap_scan_inputs(text, self.chain[100], self.chain[104])
            self.assertNotEqual(changed, text)
            broken.write_text(changed)
            code, output, report = scan_shift(scratch, netlist=broken)
        self.assertNotEqual(code, 0, output)
        self.assertEqual(chain_row(report, BROKEN_CHAIN), "FAIL")
        self.assertEqual(chain_row(report, BROKEN_CHAIN + 1), "pass")
        self.assertIn("scan shift: FAIL, 1 of 16 chains", report)

    def test_missing_chain_record_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            code, output, report = scan_shift(scratch, chains=Path(scratch) / "none.tsv")
        self.assertNotEqual(code, 0, output)
        self.assertEqual(report, "")


if __name__ == "__main__":
    unittest.main()
