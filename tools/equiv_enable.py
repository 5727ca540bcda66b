#!/usr/bin/env python3
"""Copy of a flat netlist in which every flop behind a clock gate takes the gate's enable at its D pin."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_]\w*)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"(DFFHQN|SDFH)x\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"BUFx\w*_ASAP7_75t_\w+$")


def connection(pin, net):
    # an escaped name ends at white space, so it keeps one before the closing parenthesis
    return f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((match, cell, name.strip(), pins))
    return instances


def gate_of(net, drivers, gates):
    """The clock gate that drives a net through buffers alone, or None."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell, name, pins = drivers[net]
        if name in gates:
            return name
        if not BUFFER.match(cell):
            return None
        net = pins["A"]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--report", help="flops moved, by clock gate")
    args = parser.parse_args()

    text = open(args.source).read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit(f"equiv_enable: {args.source} is not one flat module")
    if re.search(r"\bequiv_(gate|flop)_\d", text):
        sys.exit(f"equiv_enable: {args.source} already holds names of the form equiv_gate_N or equiv_flop_N")
    instances = read_instances(text)

    drivers = {}
    gates = {}
    for match, cell, name, pins in instances:
        output = pins.get("Y") or pins.get("GCLK")
        if output:
            drivers[output] = (cell, name, pins)
        if CLOCK_GATE.match(cell):
            gates[name] = pins

    # The flop moves to the gate's own clock, and holds its value unless the gate would pass an edge.
    # The gate's test enable counts as well, so that the copy stays exact in scan shift.
    edits = []
    added = []
    moved = {}
    for match, cell, name, pins in instances:
        if not FLOP.match(cell):
            continue
        gate = gate_of(pins["CLK"], drivers, gates)
        if gate is None:
            continue
        index = len(edits)
        if gate not in moved:
            gate_pins = gates[gate]
            number = len(moved)
            added.append((f"OR2x2_ASAP7_75t_R equiv_gate_{number}_open", {
                "A": gate_pins["ENA"], "B": gate_pins["SE"], "Y": f"equiv_gate_{number}_en"}))
            added.append((f"INVx1_ASAP7_75t_R equiv_gate_{number}_shut", {
                "A": f"equiv_gate_{number}_en", "Y": f"equiv_gate_{number}_en_n"}))
            moved[gate] = (number, [])
        number, flops = moved[gate]
        flops.append(name)
        added.append((f"INVx1_ASAP7_75t_R equiv_flop_{index}_invert", {
            "A": pins["QN"], "Y": f"equiv_flop_{index}_q"}))
        added.append((f"AO22x1_ASAP7_75t_R equiv_flop_{index}_hold", {
            "A1": f"equiv_gate_{number}_en", "A2": pins["D"],
            "B1": f"equiv_gate_{number}_en_n", "B2": f"equiv_flop_{index}_q", "Y": f"equiv_flop_{index}_d"}))
        new_pins = dict(pins, CLK=gates[gate]["CLK"], D=f"equiv_flop_{index}_d")
        body = ",\n    ".join(connection(pin, net) for pin, net in new_pins.items())
        edits.append((match.span(), f"  {cell} {name} ({body});"))

    # New wires are declared ahead of their first use, right after the header, and new cells go in last.
    pieces = []
    position = 0
    for (start, end), replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    wires = sorted(pins["Y"] for _, pins in added)
    cells = [f"  {head} (" + ", ".join(connection(pin, net) for pin, net in pins.items()) + ");" for head, pins in added]
    header = re.search(r"^\s*module\b.*?\);\n", text, re.S | re.M).end()
    end = text.rindex("endmodule")
    text = (text[:header] + "".join(f"  wire {wire};\n" for wire in wires) + text[header:end]
            + "\n".join(cells) + "\n" + text[end:])
    open(args.target, "w").write(text)

    total = sum(len(flops) for _, flops in moved.values())
    print(f"equiv_enable: {total} flops behind {len(moved)} of {len(gates)} clock gates take their enable")
    if args.report:
        with open(args.report, "w") as report:
            for gate, (_, flops) in sorted(moved.items()):
                report.write(f"{gate}\t{len(flops)}\n")


if __name__ == "__main__":
    main()
