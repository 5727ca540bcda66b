#!/usr/bin/env python3
"""Fan-in cones of the registers that a new netlist adds to the released layout, as Tcl lists."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(.+?);")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells as {name: (master, {pin: net})} and the set of port bit names of the top module."""
    cells = {}
    ports = set()
    with open(path) as handle:
        text = handle.read()
    statements = re.split(r";\s*\n", text)
    for statement in statements:
        port = PORT.match(statement.replace("\n", " "))
        if port:
            width = port.group(2)
            for name in port.group(3).split(","):
                name = plain(name)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    ports.add(name)
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(statement[match.end():]):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[pin] = plain(net)
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells, ports


def is_register(master):
    return re.match(r"^(S?DFF|SDF|DHL|DLL|ICG|ASYNC)", master) is not None


def is_macro(master):
    return master.startswith("fake")


def tcl_word(text):
    if re.fullmatch(r"[\w.\[\]$:/-]+", text) and not re.search(r"[\[\]$]", text):
        return text
    return "{" + text + "}"


def read_patterns(path):
    """Register name patterns, one a line, with * as the only wildcard."""
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append((line, re.compile(".*".join(re.escape(part) for part in line.split("*")))))
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--recone", help="released registers whose next-state cone is copied from the new netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    new_cells, new_ports = read_netlist(args.new)
    old_cells, _ = read_netlist(args.old)
    old_registers = {name for name, (master, _) in old_cells.items() if is_register(master) or is_macro(master)}

    drivers = {}
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    added = sorted(name for name, (master, _) in new_cells.items()
                   if is_register(master) and name not in old_registers)
    removed = sorted(name for name in old_registers
                     if is_register(old_cells[name][0]) and name not in new_cells)
    for name in added:
        if not re.match(r"^DFF[HL]QNx[123]_ASAP7_75t_", new_cells[name][0]):
            sys.exit(f"eco_cones: new register {name} is a {new_cells[name][0]}, which has no scan twin")

    # Released registers named in the recone list take their whole D cone from the new netlist.
    recone = []
    for text, pattern in read_patterns(args.recone) if args.recone else []:
        matched = sorted(name for name in old_registers & set(new_cells)
                         if is_register(new_cells[name][0]) and pattern.fullmatch(name.split("$", 1)[0]))
        if not matched:
            sys.exit(f"eco_cones: no register of both netlists matches {text}")
        recone.extend(name for name in matched if name not in recone)

    # walk back from every new D pin to registers, ports and constants
    copied = {}
    boundary = {}
    pending = [new_cells[name][1].get("D") for name in added + recone]
    while pending:
        net = pending.pop()
        if net is None or net in copied or net in boundary:
            continue
        if net in new_ports:
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        cell, pin = drivers[net]
        master, pins = new_cells[cell]
        if master.startswith("TIEHI") or master.startswith("TIELO"):
            boundary[net] = ("constant", "1" if master.startswith("TIEHI") else "0")
        elif cell in added:
            boundary[net] = ("flop", cell, pin)
        elif is_register(master) or is_macro(master):
            if cell not in old_registers:
                sys.exit(f"eco_cones: {cell} ({master}) is neither new nor in the released layout")
            boundary[net] = ("register", cell, pin)
        else:
            copied[net] = cell
            pending.extend(net for net_pin, net in pins.items() if net_pin not in OUTPUT_PINS)

    # clock of each new flop, named by an existing register on the same clock net
    clock_readers = {}
    for name, (master, pins) in new_cells.items():
        if name in old_registers and "CLK" in pins:
            clock_readers.setdefault(pins["CLK"], []).append(name)

    with open(args.output, "w") as out:
        out.write("# generated by scripts/eco_cones.py\n")
        out.write(f"# new netlist {args.new}\n")
        for name in added:
            master, pins = new_cells[name]
            references = sorted(clock_readers.get(pins["CLK"], []))
            if not references:
                sys.exit(f"eco_cones: no existing register shares the clock of {name}")
            out.write(f"flop {tcl_word(name)} {master} {tcl_word(pins['D'])} {tcl_word(pins['QN'])} "
                      f"{tcl_word(references[0])}\n")
        for net in sorted(boundary):
            kind, *where = boundary[net]
            out.write(f"boundary {tcl_word(net)} {kind} {' '.join(tcl_word(item) for item in where)}\n")
        for cell in sorted(set(copied.values())):
            master, pins = new_cells[cell]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"cell {tcl_word(cell)} {master} {{{connections}}}\n")
        for name in recone:
            out.write(f"recone {tcl_word(name)} {tcl_word(new_cells[name][1]['D'])}\n")
        for name in removed:
            out.write(f"removed {tcl_word(name)}\n")

    print(f"eco_cones: {len(added)} new registers, {len(recone)} released ones taken again, "
          f"{len(set(copied.values()))} cells in their cones, "
          f"{len(boundary)} boundary nets, {len(removed)} registers gone")


if __name__ == "__main__":
    main()
