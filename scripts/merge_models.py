#!/usr/bin/env python3
"""Take the pins that the constraints bound without clock latency from a model written with ideal clocks."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="model with propagated clocks")
    parser.add_argument("--take", required=True, help="model with ideal clocks")
    parser.add_argument("--sdc", required=True, help="the session's constraints, as written by the timer")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = Path(arguments.base).read_text()
        taken = Path(arguments.take).read_text()
        names = unlatched_ports(arguments.sdc)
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
