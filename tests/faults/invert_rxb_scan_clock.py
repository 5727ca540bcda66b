#!/usr/bin/env python3
"""Deliberate test bug: scan_clk inverted at the rxb clock mux of the netlist that the scan-shift step reads."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

INVERTER = "INVx1_ASAP7_75t_R"
INVERTED_NET = "scan_clk_inverted"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire"}


def make_variable(name):
    """Value of a variable of the netlist simulations, as the scan-shift step sees it."""
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/sim.mk",
                             f"--eval=print-variable: ; @echo $({name})", "print-variable"],
                            capture_output=True, text=True)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        sys.exit(f"invert_rxb_scan_clock: cannot read {name} from tools/sim.mk\n{result.stderr}")
    return value


def port_nets(cells, port):
    """The port's own net and every net that buffers repeat it on."""
    nets = {port}
    buffers = [pins for cell, _, pins in cells if cell.startswith(("BUF", "HB"))]
    grown = True
    while grown:
        grown = False
        for pins in buffers:
            if pins.get("A") in nets and pins.get("Y") not in nets:
                nets.add(pins["Y"])
                grown = True
    return nets


def invert_scan_clock(text):
    instances = [found for found in INSTANCE.finditer(text) if found.group(1) not in KEYWORDS]
    cells = [(found.group(1), found.group(2), dict(PIN.findall(found.group(3)))) for found in instances]
    rxb_nets = port_nets(cells, "rxb_clk")
    scan_nets = port_nets(cells, "scan_clk")

    # The mux is the one cell, buffers aside, that rxb_clk and scan_clk both reach.
    muxes = [index for index, (cell, _, pins) in enumerate(cells)
             if not cell.startswith(("BUF", "HB")) and set(pins.values()) & rxb_nets
             and set(pins.values()) & scan_nets]
    if len(muxes) != 1:
        sys.exit(f"invert_rxb_scan_clock: {len(muxes)} cells join rxb_clk and scan_clk, expected one")
    mux = instances[muxes[0]]
    cell, name, pins = cells[muxes[0]]
    scan_pins = sorted(pin for pin, net in pins.items() if net in scan_nets)
    scan_net = pins[scan_pins[0]]
    moved = PIN.sub(lambda found: f".{found.group(1)}({INVERTED_NET})" if found.group(2) in scan_nets
                    else found.group(0), mux.group(3))
    print(f"invert_rxb_scan_clock: {cell} {name}, pins {' '.join(scan_pins)} moved from {scan_net} to {INVERTED_NET}")

    text = text[:mux.start(3)] + moved + text[mux.end(3):]
    module_end = text.rfind("endmodule")
    if module_end < 0:
        sys.exit("invert_rxb_scan_clock: no endmodule in the netlist")
    added = (f" wire {INVERTED_NET};\n"
             f" {INVERTER} fault_rxb_scan_clock_inverter (.A({scan_net}),\n    .Y({INVERTED_NET}));\n")
    return text[:module_end] + added + text[module_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--in-place", action="store_true",
                       help="overwrite the netlist that the scan-shift step reads, in a scratch copy of the project")
    where.add_argument("--out", help="folder for a damaged copy and its chain record")
    args = parser.parse_args()

    netlist = Path(make_variable("SIM_SCAN_NETLIST"))
    chains = Path(make_variable("SIM_SCAN_CHAINS"))
    for path in (netlist, chains):
        if not path.is_file():
            sys.exit(f"invert_rxb_scan_clock: {path} is missing")

    damaged = invert_scan_clock(netlist.read_text())
    if args.in_place:
        target = netlist
    else:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        target = out / "fde_slice.v"
        shutil.copyfile(chains, out / "scan_chains.tsv")
    target.write_text(damaged)
    print(f"invert_rxb_scan_clock: {netlist} -> {target}")


if __name__ == "__main__":
    main()
