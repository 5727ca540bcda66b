#!/usr/bin/env python3
"""Check the stitcher's chain record and write one line per chain (index, clock, length) for the shift bench."""

import argparse
import csv
import sys
from collections import defaultdict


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="scan_chains.tsv from the stitcher")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chains", type=int, default=16, help="scan ports of the design")
    args = parser.parse_args()

    chains, problems = read_chains(args.record)
    if len(chains) != args.chains:
        problems.append(f"{len(chains)} chains recorded for {args.chains} scan ports")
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
