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


TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")


def port_nets(text):
    """{(port, pin): line} of the interconnect entries that start at a port of the block."""
    found = {}
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", line)
        if match and "/" not in match.group(1):
            found[match.groups()] = line
    return found


def scale(text, factors):
    """The SDF with every delay under DELAY scaled by the derates, and the min checks made single-valued.

    Each entry keeps its own delays. The entry without a condition stands for the arc without one, which
    case analysis never disables, so that the latest delay of a pin pair comes out as in the timer's own
    calculation, and the earliest too wherever the timer reads the conditional entries back.

    With on-chip variation the timer reads back only the max value of each timing check, although it
    times hold against the min value, which comes from the early slews. Hold and removal therefore take
    their min value in both places, or the model's hold from the inputs would be up to 2 ps short."""
    cell_type = None
    section = None
    output = []
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        match = re.match(r'\(CELLTYPE "([^"]+)"\)', stripped)
        if match:
            cell_type = match.group(1)
        if stripped.startswith("(DELAY"):
            section = "delay"
        elif stripped.startswith("(TIMINGCHECK"):
            section = "check"
        if section == "delay" and ("(IOPATH" in stripped or "(INTERCONNECT" in stripped):
            early, late = factors["early"], factors["late"]
            if "(IOPATH" in stripped:
                for names, cell_early, cell_late in factors["cells"]:
                    if cell_type in names:
                        early, late = cell_early, cell_late

            def scaled(match, early=early, late=late):
                low, typical, high = match.groups()
                low = f"{float(low) * early:.4f}" if low else ""
                high = f"{float(high) * late:.4f}" if high else ""
                return f"({low}:{typical}:{high})"

            line = TRIPLE.sub(scaled, line)
        elif section == "check" and (stripped.startswith("(HOLD") or stripped.startswith("(REMOVAL")):
            line = TRIPLE.sub(lambda match: f"({match.group(1)}:{match.group(2)}:{match.group(1)})", line)
        output.append(line)
    return "".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints with the derates")
    parser.add_argument("--sdf", required=True, help="SDF to read")
    parser.add_argument("--out", required=True, help="scaled SDF to write")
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
    Path(arguments.out).write_text(scale(text, factors))
    return 0


if __name__ == "__main__":
    sys.exit(main())
