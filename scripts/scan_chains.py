#!/usr/bin/env python3
"""Check the chain record against the netlist and write one line per chain (index, clock, length) for the shift bench."""

import argparse
import csv
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*\\?([^\s()]+)\s*\)")


def read_chains(path):
    positions = defaultdict(list)
    clocks = defaultdict(set)
    owners = {}
    problems = []
    with open(path, newline="") as record:
        rows = csv.DictReader(record, delimiter="\t")
        missing = {"chain", "position", "clock", "instance"} - set(rows.fieldnames or [])
        if missing:
            sys.exit(f"scan_chains: {path} has no column {', '.join(sorted(missing))}")
        for row in rows:
            chain = int(row["chain"])
            positions[chain].append(int(row["position"]))
            clocks[chain].add(row["clock"])
            instance = row["instance"]
            if instance in owners:
                problems.append(f"{instance} stands in chain {owners[instance]} and chain {chain}")
            owners[instance] = chain

    if not positions:
        problems.append("no chain recorded")
    if sorted(positions) != list(range(len(positions))):
        problems.append(f"chain numbers {sorted(positions)} are not 0 to {len(positions) - 1}")
    for chain, places in positions.items():
        if sorted(places) != list(range(len(places))):
            problems.append(f"chain {chain}: positions are not 0 to {len(places) - 1}")
        if len(clocks[chain]) != 1:
            problems.append(f"chain {chain} mixes clocks {', '.join(sorted(clocks[chain]))}")
    return {chain: (clocks[chain].pop() if len(clocks[chain]) == 1 else "mixed", len(places))
            for chain, places in positions.items()}, problems


def read_links(path):
    """The scan input net of each flop, and the driver of each net that a buffer, an inverter or a flop's QN drives."""
    scan_input = {}
    driver = {}
    with open(path) as netlist:
        for master, name, pins in INSTANCE.findall(netlist.read()):
            connections = dict(CONNECTION.findall(pins))
            if master.startswith("SDF"):
                scan_input[name] = connections.get("SI")
                driver[connections.get("QN")] = ("flop", name)
            elif master.startswith(("BUF", "INV")):
                driver[connections.get("Y")] = (master[:3], connections.get("A"))
    return scan_input, driver


def order_problems(record, netlist):
    """Each flop of a chain must take its scan input from the flop before it, past buffers and pairs of inverters."""
    scan_input, driver = read_links(netlist)
    rows = defaultdict(dict)
    with open(record, newline="") as text:
        for row in csv.DictReader(text, delimiter="\t"):
            rows[int(row["chain"])][int(row["position"])] = row["instance"]
    problems = []
    for chain, places in sorted(rows.items()):
        for position in sorted(places):
            flop = places[position]
            if flop not in scan_input:
                problems.append(f"chain {chain}: {flop} is no scan flop of {netlist}")
                break
            # Repair may pass a scan input through a functional inverter and one of its own.
            source = driver.get(scan_input[flop])
            inversions = 0
            while source and source[0] != "flop":
                inversions += source[0] == "INV"
                source = driver.get(source[1])
            before = places.get(position - 1)
            found = source[1] if source else None
            if found != before:
                problems.append(f"chain {chain}: position {position} ({flop}) follows {found or 'no flop'}, "
                                f"not {before or 'the scan input'}")
                break
            if inversions % 2:
                problems.append(f"chain {chain}: position {position} ({flop}) takes {before} inverted")
                break
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="chain record of the placement or of the clock-tree step")
    parser.add_argument("--netlist", required=True, help="netlist whose chains the record must describe")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chains", type=int, default=16, help="scan ports of the design")
    args = parser.parse_args()

    chains, problems = read_chains(args.record)
    if len(chains) != args.chains:
        problems.append(f"{len(chains)} chains recorded for {args.chains} scan ports")
    if not problems:
        problems += order_problems(args.record, args.netlist)
    if problems:
        for problem in problems:
            print(f"scan_chains: {problem}", file=sys.stderr)
        sys.exit(1)

    with open(args.output, "w") as output:
        for chain in sorted(chains):
            clock, length = chains[chain]
            output.write(f"{chain} {clock} {length}\n")
    print(f"scan_chains: {len(chains)} chains, {sum(length for _, length in chains.values())} flops")


if __name__ == "__main__":
    main()
