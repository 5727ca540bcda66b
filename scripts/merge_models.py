#!/usr/bin/env python3
"""Replace some pin groups of one timing model by those of another model of the same block."""

import argparse
import re
import sys
from pathlib import Path


def unlatched_ports(sdc):
    """Ports named in set_max_delay -ignore_clock_latency statements of an SDC written by the timer."""
    text = Path(sdc).read_text().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            ports.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
    return ports


def pin_block(text, name):
    """Start and end of the pin group of one port in a Liberty text."""
    start = text.find(f'pin("{name}")')
    if start < 0:
        raise ValueError(f"no pin {name}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise ValueError(f"pin {name} has no end")


def outputs(text):
    return set(re.findall(r'pin\("([^"]+)"\) \{\s*direction : output;', text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="model whose pins are kept")
    parser.add_argument("--take", required=True, help="model whose pins replace them")
    parser.add_argument("--sdc", required=True, help="the session's constraints, as written by the timer")
    parser.add_argument("--pins", required=True, choices=["unlatched", "clocked-outputs"],
                        help="ports under set_max_delay -ignore_clock_latency, or the other outputs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = Path(arguments.base).read_text()
        taken = Path(arguments.take).read_text()
        unlatched = unlatched_ports(arguments.sdc)
        names = unlatched if arguments.pins == "unlatched" else outputs(text) - unlatched
        for name in sorted(names):
            start, end = pin_block(text, name)
            taken_start, taken_end = pin_block(taken, name)
            text = text[:start] + taken[taken_start:taken_end] + text[end:]
    except (OSError, ValueError) as error:
        print(f"merge_models: {error}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text(text)
    print(f"merge_models: {len(names)} pins of {arguments.base} from {arguments.take}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
