#!/usr/bin/env python3
"""Write the released cells that the ECO removed into the [frozen] except list of its sign-off configuration."""

import argparse
import sys

MARKER = "# released cells the ECO removed, written by scripts/eco_except.py"
PER_LINE = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="instance names, one a line, as the ECO stage wrote them")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    parser.add_argument("--check", action="store_true", help="only report whether the list is current")
    args = parser.parse_args()

    with open(args.removed) as handle:
        names = sorted({line.strip() for line in handle if line.strip()})
    with open(args.config) as handle:
        lines = handle.read().splitlines()

    starts = [index for index, line in enumerate(lines) if line.strip() == MARKER]
    if len(starts) != 1:
        sys.exit(f"eco_except: {args.config} needs exactly one line '{MARKER}' inside the except list")
    start = starts[0] + 1
    end = start
    while end < len(lines) and lines[end].strip() != "]":
        end += 1
    if end == len(lines):
        sys.exit(f"eco_except: the except list in {args.config} does not close after the marker")

    generated = ["  " + " ".join(f'"{name}",' for name in names[first:first + PER_LINE])
                 for first in range(0, len(names), PER_LINE)]
    if args.check:
        if lines[start:end] != generated:
            sys.exit(f"eco_except: the except list in {args.config} differs from the {len(names)} names in {args.removed}")
        print(f"eco_except: {len(names)} removed cells listed")
        return
    lines[start:end] = generated
    with open(args.config, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_except: {len(names)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()
