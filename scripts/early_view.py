#!/usr/bin/env python3
"""Early view of a timing model: clock-to-output delays moved by the early less the late arrival, and
the inputs' early loads."""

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


def read_loads(path):
    """{input port: capacitance in the early analysis}."""
    loads = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        try:
            if len(words) != 2:
                raise ValueError
            loads[words[0]] = float(words[1])
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
    return loads


def loaded_pin(block, port, load):
    """The pin group with its capacitance set to load."""
    block, count = re.subn(r"(\n\s*capacitance : )[-\d.eE+]+;", rf"\g<1>{load:.4f};", block, count=1)
    if not count:
        raise ValueError(f"{port}: no capacitance")
    return block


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
    parser.add_argument("--loads", required=True, help="input port and its capacitance in the early analysis")
    parser.add_argument("--sdc", required=True, help="the session's constraints, as written by the timer")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = Path(arguments.base).read_text()
        shifts = read_arrivals(arguments.arrivals)
        loads = read_loads(arguments.loads)
        capacitances = {name: float(value) for name, value in re.findall(
            r'pin\("([^"]+)"\) \{\s*direction : input;[^{}]*?\n\s*capacitance : ([-\d.eE+]+);', text)}
        inputs = set(capacitances)
        loaded = {name for name, value in capacitances.items() if value > 0}
        if not loaded <= set(loads) <= inputs:
            unknown = sorted((loaded - set(loads)) | (set(loads) - inputs))
            raise ValueError(f"{arguments.loads}: no load or no input pin for {', '.join(unknown[:5])}")
        # Clock pins keep their late load: the early clock-to-output arcs already hold the difference
        # between the clock driver's early and late delay.
        clocks = set(re.findall(r'pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;', text))
        for port in sorted(set(loads) - clocks):
            start, end = pin_block(text, port)
            text = text[:start] + loaded_pin(text[start:end], port, loads[port]) + text[end:]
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
    print(f"early_view: {moved} clock-to-output arcs of {len(outputs)} outputs moved, {len(set(loads) - clocks)} input loads set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
