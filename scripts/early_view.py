#!/usr/bin/env python3
"""Early view of a timing model: its clock-to-output delays moved by the early less the late arrival."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from merge_models import pin_block, unlatched_ports  # noqa: E402

EDGES = {"rising_edge": "^", "falling_edge": "v"}


def read_arrivals(path):
    """{(port, clock pin, edge): (rise shift, fall shift)}, None where that transition never arrives."""
    shifts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if len(words) != 7 or words[2] not in EDGES.values():
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        port, clock, edge, rise_early, rise_late, fall_early, fall_late = words
        rise = None if "---" in (rise_early, rise_late) else float(rise_early) - float(rise_late)
        fall = None if "---" in (fall_early, fall_late) else float(fall_early) - float(fall_late)
        shifts[(port, clock, edge)] = (rise, fall)
    return shifts


def shifted(group, shift):
    """A cell_rise or cell_fall group with every value moved by shift."""
    def move(match):
        values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(1).split(","))
        return f'values("{values}")'
    return re.sub(r'values\("([^"]*)"\)', move, group)


def early_pin(block, port, shifts):
    """The pin group with each clock-to-output arc moved, and how many arcs were moved."""
    moved = 0
    pieces = []
    position = 0
    for match in re.finditer(r'timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : (\w+);', block):
        if match.group(2) not in EDGES:
            continue
        key = (port, match.group(1), EDGES[match.group(2)])
        if key not in shifts:
            raise ValueError(f"{port}: no early and late arrival from {match.group(1)} {EDGES[match.group(2)]}")
        rise, fall = shifts[key]
        start = match.start()
        depth = 0
        for index in range(block.index("{", start), len(block)):
            depth += {"{": 1, "}": -1}.get(block[index], 0)
            if depth == 0:
                end = index + 1
                break
        group = block[start:end]
        for name, shift in (("cell_rise", rise), ("cell_fall", fall)):
            if shift is None:
                continue
            table = re.search(rf"{name}\([^)]*\) \{{[^}}]*\}}", group)
            if table:
                group = group[:table.start()] + shifted(table.group(0), shift) + group[table.end():]
        pieces.append(block[position:start])
        pieces.append(group)
        position = end
        moved += 1
    pieces.append(block[position:])
    return "".join(pieces), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="late view")
    parser.add_argument("--arrivals", required=True, help="port, clock pin, edge, then rise and fall early and late")
    parser.add_argument("--sdc", required=True, help="the session's constraints, as written by the timer")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = Path(arguments.base).read_text()
        shifts = read_arrivals(arguments.arrivals)
        unlatched = unlatched_ports(arguments.sdc)
        outputs = set(re.findall(r'pin\("([^"]+)"\) \{\s*direction : output;', text)) - unlatched
        moved = 0
        for port in sorted(outputs):
            start, end = pin_block(text, port)
            block, count = early_pin(text[start:end], port, shifts)
            text = text[:start] + block + text[end:]
            moved += count
    except (OSError, ValueError) as error:
        print(f"early_view: {error}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text(text)
    print(f"early_view: {moved} clock-to-output arcs of {len(outputs)} outputs moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
