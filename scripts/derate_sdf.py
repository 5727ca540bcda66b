#!/usr/bin/env python3
"""Scale the min and max delays of an SDF by the on-chip variation derates of a mode's constraints."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"(\d+(?:\.\d+)?)"


def derates(sdc):
    """{'early', 'late'} global factors and [(cell names, early, late)] from the set_timing_derate lines."""
    text = Path(sdc).read_text()
    found = {"cells": []}
    lists = {name: re.findall(r"\*/(\w+)", body)
             for name, body in re.findall(r"^set (\w+) \[get_lib_cells \{([^}]*)\}\]$", text, re.MULTILINE)}
    cells = {}
    for line in text.splitlines():
        if not line.startswith("set_timing_derate"):
            continue
        plain = re.fullmatch(rf"set_timing_derate -(early|late) {NUMBER}", line)
        listed = re.fullmatch(rf"set_timing_derate -cell_delay -(early|late) {NUMBER} \$(\w+)", line)
        if plain:
            found[plain.group(1)] = float(plain.group(2))
        elif listed and listed.group(3) in lists:
            cells.setdefault(listed.group(3), {})[listed.group(1)] = float(listed.group(2))
        else:
            raise ValueError(f"{sdc}: derate line not understood: {line}")
    if "early" not in found or "late" not in found:
        raise ValueError(f"{sdc}: no global early and late derate")
    for name, factors in cells.items():
        if sorted(factors) != ["early", "late"]:
            raise ValueError(f"{sdc}: ${name} needs an early and a late derate")
        found["cells"].append((set(lists[name]), factors["early"], factors["late"]))
    return found


IOPATH = re.compile(r"\(IOPATH (.+?) ((?:\((?:-?[\d.]*:){2}-?[\d.]*\)\s*)+)\)")
TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")


def port_nets(text):
    """{(port, pin): line} of the interconnect entries that start at a port of the block."""
    found = {}
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", line)
        if match and "/" not in match.group(1):
            found[match.groups()] = line
    return found


def scale(text, factors, early_only=False):
    """The SDF with every delay under DELAY scaled; timing checks are left as they are.

    The timer reads back only some conditional entries, and an entry without a condition sets every arc
    between two pins. Every entry of a pin pair therefore gets the least min and the largest max of the
    pair, which is what the timer takes from the conditional arcs when it calculates the delays itself.
    With early_only, the max takes the scaled min too, for a view of early delays alone."""
    lines = text.splitlines(keepends=True)

    # extremes of each pin pair of each instance
    instance = None
    extremes = {}
    for line in lines:
        match = re.match(r"\s*\(INSTANCE\s*([^)]*)\)", line)
        if match:
            instance = match.group(1)
        match = IOPATH.search(line)
        if match:
            key = (instance, match.group(1))
            for index, (low, _, high) in enumerate(TRIPLE.findall(match.group(2))):
                low_seen, high_seen = extremes.get((key, index), (None, None))
                if low:
                    low_seen = float(low) if low_seen is None else min(low_seen, float(low))
                if high:
                    high_seen = float(high) if high_seen is None else max(high_seen, float(high))
                extremes[(key, index)] = (low_seen, high_seen)

    cell_type = None
    instance = None
    section = None
    output = []
    for line in lines:
        stripped = line.strip()
        match = re.match(r'\(CELLTYPE "([^"]+)"\)', stripped)
        if match:
            cell_type = match.group(1)
        match = re.match(r"\(INSTANCE\s*([^)]*)\)", stripped)
        if match:
            instance = match.group(1)
        if stripped.startswith("(DELAY"):
            section = "delay"
        elif stripped.startswith("(TIMINGCHECK"):
            section = "check"
        if section != "delay":
            output.append(line)
            continue

        early, late = factors["early"], factors["late"]
        match = IOPATH.search(line)
        if match:
            for names, cell_early, cell_late in factors["cells"]:
                if cell_type in names:
                    early, late = cell_early, cell_late
            key = (instance, match.group(1))
            triples = []
            for index in range(len(TRIPLE.findall(match.group(2)))):
                low, high = extremes[(key, index)]
                if early_only:
                    high = low
                shown_low = "" if low is None else f"{low * early:.4f}"
                shown_high = "" if high is None else f"{high * (early if early_only else late):.4f}"
                triples.append(f"({shown_low}::{shown_high})")
            line = line[:match.start(2)] + " ".join(triples) + line[match.start(2) + len(match.group(2).rstrip()):]
        elif "(INTERCONNECT" in stripped:
            def scaled(match, early=early, late=late):
                low, typical, high = match.groups()
                if early_only:
                    high = low
                    late = early
                low = "" if not low else f"{float(low) * early:.4f}"
                high = "" if not high else f"{float(high) * late:.4f}"
                return f"({low}:{typical}:{high})"
            line = TRIPLE.sub(scaled, line)
        output.append(line)
    return "".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints with the derates")
    parser.add_argument("--sdf", required=True, help="SDF to read")
    parser.add_argument("--out", required=True, help="scaled SDF to write")
    parser.add_argument("--early-only", action="store_true", help="early delays in both min and max")
    parser.add_argument("--port-nets", help="SDF whose entries for the nets from the ports replace those of --sdf")
    arguments = parser.parse_args()
    try:
        factors = derates(arguments.sdc)
    except (OSError, ValueError) as error:
        print(f"derate_sdf: {error}", file=sys.stderr)
        return 1
    text = Path(arguments.sdf).read_text()
    if arguments.port_nets:
        replaced = port_nets(Path(arguments.port_nets).read_text())
        lines = []
        for line in text.splitlines(keepends=True):
            match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", line)
            lines.append(replaced.get(match.groups(), line) if match else line)
        text = "".join(lines)
    Path(arguments.out).write_text(scale(text, factors, arguments.early_only))
    return 0


if __name__ == "__main__":
    sys.exit(main())
