#!/usr/bin/env python3
"""Layout tables of the integration notes: pins, supply pins, SRAMs, clock insertion and scan chains."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

LAYOUT_STAMPS = ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "final"]
CORNERS = ["SS", "FF"]

# Interfaces in the order of the notes. Every signal pin must fall in exactly one.
INTERFACES = [
    ("band A lanes", [r"rxa_data\[\d+\]", r"rxa_frame"]),
    ("band A clock", [r"rxa_clk"]),
    ("band B lanes", [r"rxb_data\[\d+\]", r"rxb_frame"]),
    ("band B clock", [r"rxb_clk"]),
    ("capture bus in", [r"cap_in_data\[\d+\]", r"cap_in_valid"]),
    ("capture bus clock", [r"mem_clk"]),
    ("capture bus out", [r"cap_out_data\[\d+\]", r"cap_out_valid"]),
    ("equalized output", [r"out_sample\[\d+\]", r"out_valid", r"out_block_start"]),
    ("register port", [r"reg_[a-z]+(\[\d+\])?"]),
    ("core clock", [r"core_clk"]),
    ("resets", [r"[a-z]+_rst_n"]),
    ("scan control", [r"scan_clk", r"scan_mode", r"scan_en"]),
    ("scan in", [r"scan_in\[\d+\]"]),
    ("scan out", [r"scan_out\[\d+\]"]),
]


class InputError(Exception):
    """An input that is missing or cannot be read. No table is written then."""


def read_file(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# routed DEF

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.masters = {}
        self.fixed = {}
        self.pins = {}
        self.supply = {}
        self.net_pins = {}
        self.pin_net = {}


def read_def(path):
    layout = Layout()
    section = None
    pin = None
    net = None
    collecting = False
    for number, line in enumerate(read_file(path, "DEF").splitlines(), start=1):
        words = line.split()
        if not words:
            continue

        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                layout.die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "ROW":
                layout.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            continue
        if words == ["END", section]:
            section = None
            continue

        if section == "COMPONENTS" and words[0] == "-":
            name = plain(words[1])
            layout.masters[name] = words[2]
            fixed = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", line)
            if fixed:
                layout.fixed[name] = (int(fixed.group(1)), int(fixed.group(2)), fixed.group(3))

        elif section == "PINS":
            if words[0] == "-":
                found = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if not found:
                    raise InputError(f"{path}:{number}: unreadable pin '{line.strip()}'")
                use = re.search(r"\+ USE (\w+)", line)
                pin = {"name": plain(found.group(1)), "net": plain(found.group(2)),
                       "use": use.group(1) if use else "SIGNAL", "layers": []}
            elif words[:2] == ["+", "LAYER"] and pin is not None:
                box = [int(value) for value in re.findall(r"-?\d+", line.split(None, 3)[3])]
                if len(box) != 4:
                    raise InputError(f"{path}:{number}: unreadable pin shape")
                pin["layers"].append((words[2], box))
            elif words[0] == "+" and words[1] in ("FIXED", "PLACED") and pin is not None:
                place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place or place.group(3) != "N" or not pin["layers"]:
                    raise InputError(f"{path}:{number}: pin {pin['name']} without a plain shape and place")
                pin["at"] = (int(place.group(1)), int(place.group(2)))
                target = layout.supply if pin["use"] in ("POWER", "GROUND") else layout.pins
                target[pin["name"]] = pin
                pin = None

        elif section == "NETS":
            if line.startswith("    - "):
                net = plain(words[1])
                layout.net_pins[net] = []
                collecting = True
            if collecting:
                head = line.split("+", 1)[0]
                for instance, terminal in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        layout.net_pins[net].append((plain(instance), terminal))
                        layout.pin_net[(plain(instance), terminal)] = net
                if "+" in line or line.rstrip().endswith(";"):
                    collecting = False

    if layout.units is None or layout.die is None or len(layout.rows) < 2:
        raise InputError(f"{path}: no units, die area or rows")
    for name, found in (("COMPONENTS", layout.masters), ("PINS", layout.pins), ("NETS", layout.net_pins)):
        if not found:
            raise InputError(f"{path}: no {name} read")
    return layout


def micron(layout, value):
    return value / layout.units


def side_of(layout, x, y):
    x0, y0, x1, y1 = layout.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(distances, key=distances.get)
    if distances[side] > layout.units:
        raise InputError(f"a pin at ({x}, {y}) is not on the die edge")
    return side


def pin_rows(layout):
    grouped = {name: [] for name, _ in INTERFACES}
    for name, pin in layout.pins.items():
        owners = [interface for interface, patterns in INTERFACES
                  if any(re.fullmatch(pattern, name) for pattern in patterns)]
        if len(owners) != 1:
            raise InputError(f"pin {name} belongs to {len(owners)} interfaces")
        grouped[owners[0]].append(pin)

    rows = []
    for interface, _ in INTERFACES:
        pins = grouped[interface]
        if not pins:
            raise InputError(f"no pin of the {interface}")
        sides = {side_of(layout, *pin["at"]) for pin in pins}
        if len(sides) != 1:
            raise InputError(f"the {interface} spans the sides {', '.join(sorted(sides))}")
        side = sides.pop()
        along = sorted(micron(layout, pin["at"][0 if side in ("north", "south") else 1]) for pin in pins)
        layers = sorted({layer for pin in pins for layer, _ in pin["layers"]}, key=lambda name: int(name[1:]))
        pitch = (along[-1] - along[0]) / (len(along) - 1) if len(along) > 1 else None
        closest = min(b - a for a, b in zip(along, along[1:])) if len(along) > 1 else None
        ports = sorted({re.sub(r"\[\d+\]", "[*]", pin["name"]) for pin in pins})
        rows.append((interface, ports, side, " ".join(layers), len(pins), along[0], along[-1], pitch, closest))
    return rows


def supply_rows(layout):
    rows = []
    for name in ("VDD", "VSS"):
        pin = layout.supply.get(name)
        if pin is None:
            raise InputError(f"no {name} pin in the DEF")
        x, y = pin["at"]
        shapes = [(layer, x + box[0], y + box[1], x + box[2], y + box[3]) for layer, box in pin["layers"]]
        layers = {shape[0] for shape in shapes}
        widths = {shape[3] - shape[1] for shape in shapes}
        # The straps run north to south, so their x positions give the pitch.
        lefts = sorted(shape[1] for shape in shapes)
        steps = {b - a for a, b in zip(lefts, lefts[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(steps) > 1:
            raise InputError(f"the {name} pins are not straps of one layer, width and pitch")
        rows.append((name, layers.pop(), len(shapes), micron(layout, widths.pop()),
                     micron(layout, steps.pop()) if steps else None, micron(layout, lefts[0]),
                     micron(layout, min(shape[2] for shape in shapes)),
                     micron(layout, max(shape[4] for shape in shapes))))
    return rows


def core_area(layout):
    bottoms = sorted({row[1] for row in layout.rows})
    return (min(row[0] for row in layout.rows), bottoms[0],
            max(row[0] + row[2] * row[3] for row in layout.rows), bottoms[-1] + bottoms[-1] - bottoms[-2])


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_file(path, "LEF")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sram_rows(layout, sizes):
    rows = []
    for name, (x, y, orient) in layout.fixed.items():
        master = layout.masters[name]
        if not master.startswith("fake"):
            continue
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        rows.append((micron(layout, x), micron(layout, y), *sizes[master], orient, master, name))
    if not rows:
        raise InputError("no SRAM placed in the DEF")
    return sorted(rows)


# clock reports

def read_clocks(path, corner, design):
    text = read_file(path, f"clock report of {corner}")
    lines = text.splitlines()
    first = re.match(r"Clock trees at (\w+): (\S+), parasitics (\S+)$", lines[0]) if lines else None
    if not first:
        raise InputError(f"{path}: not a clock report ({lines[0] if lines else 'empty'})")
    if first.group(1) != corner:
        raise InputError(f"{path}: a report of {first.group(1)} given for {corner}")
    if Path(first.group(2)).resolve() != Path(design).resolve():
        raise InputError(f"{path}: made from {first.group(2)}, not {design}")
    for source in (first.group(2), first.group(3)):
        if not Path(source).is_file() or Path(source).stat().st_mtime > Path(path).stat().st_mtime:
            raise InputError(f"{path}: older than {source}, run make check-clocks CORNER={corner}")
    verdict = re.search(rf"^clocks {corner}: (PASS|FAIL), .*$", text, re.M)
    if not verdict:
        raise InputError(f"{path}: no verdict line")

    rows = []
    table = False
    for number, line in enumerate(lines, start=1):
        if line.split()[:2] == ["mode", "clock"]:
            table = True
            continue
        if not table:
            continue
        if not line.strip():
            break
        found = re.fullmatch(r"(func|shift)\s+(\w+)\s+(\S.*?)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)"
                             r"\s+\S+\s+\S+\s+\S+", line)
        if not found:
            raise InputError(f"{path}:{number}: unreadable line '{line}'")
        rows.append((*found.group(1, 2, 3), int(found.group(4)), *(float(value) for value in found.group(5, 6, 7))))
    if not rows:
        raise InputError(f"{path}: no table of sinks")
    return rows, verdict.group(0)


# scan chains

def read_chains(path, layout):
    lines = read_file(path, "chain record").splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "edge", "instance"]:
        raise InputError(f"{path}: not a chain record")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("rise", "fall"):
            raise InputError(f"{path}:{number}: unreadable line '{line}'")
        chain = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(chain):
            raise InputError(f"{path}:{number}: position {fields[1]} out of order")
        if fields[4] not in layout.masters:
            raise InputError(f"{path}:{number}: {fields[4]} is not in the layout")
        chain.append((fields[2], fields[3], fields[4]))
    if not chains:
        raise InputError(f"{path}: no chain")
    return chains


def is_repeater(layout, instance):
    return re.match(r"(BUF|HB|INV)", layout.masters.get(instance, "")) is not None


def traced_flop(layout, net, forward):
    """The flop that a scan port reaches through buffers and inverters: its SI from scan_in, its QN from scan_out."""
    for _ in range(32):
        pins = layout.net_pins.get(net, [])
        if forward:
            next_pins = [pin for pin in pins if pin[1] in ("A", "SI")]
        else:
            next_pins = [pin for pin in pins if pin[1] in ("Y", "QN")]
        if len(next_pins) != 1:
            return None
        instance, terminal = next_pins[0]
        if terminal in ("SI", "QN"):
            return instance
        if not is_repeater(layout, instance):
            return None
        net = layout.pin_net.get((instance, "Y" if forward else "A"))
    return None


def chain_rows(chains, layout):
    heads = {}
    tails = {}
    for name, pin in layout.pins.items():
        if name.startswith("scan_in["):
            heads[traced_flop(layout, pin["net"], True)] = name
        elif name.startswith("scan_out["):
            tails[traced_flop(layout, pin["net"], False)] = name

    rows = []
    for index in sorted(chains):
        flops = chains[index]
        clocks = {clock for clock, _, _ in flops}
        if len(clocks) != 1:
            raise InputError(f"chain {index} spans the clocks {', '.join(sorted(clocks))}")
        edges = [edge for _, edge, _ in flops]
        falling = edges.count("fall")
        if edges[:falling] != ["fall"] * falling:
            raise InputError(f"chain {index} has a falling-edge flop after a rising-edge one")
        head, tail = flops[0][2], flops[-1][2]
        if head not in heads or tail not in tails:
            raise InputError(f"chain {index}: no scan pin reaches {head if head not in heads else tail} in the DEF")
        rows.append((index, clocks.pop(), len(flops), falling, edges[0], heads[head], tails[tail]))
    return rows


# the commit that the layout was built from

def digest(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def layout_commit(stamps, design, more_stamps=()):
    """Last commit of the checkout files that the layout steps' stamps list, which must all be unchanged."""
    sources = set()
    for name in LAYOUT_STAMPS + list(more_stamps):
        stamp = Path(stamps) / name
        for line in read_file(stamp, "stamp").splitlines():
            if line.startswith(("target ", "settings ")):
                continue
            value, path = line.split("  ", 1)
            if path.startswith(("/", "build/")):
                continue
            if not Path(path).is_file() or digest(path) != value:
                raise InputError(f"{path} has changed since the layout was built, run make final")
            sources.add(path)
    last = (list(more_stamps) or ["final"])[-1]
    if Path(design).stat().st_mtime < (Path(stamps) / last).stat().st_mtime:
        raise InputError(f"{design} is older than its stamp {last}, run make again")

    changed = subprocess.run(["git", "status", "--porcelain", "--", *sorted(sources)],
                             capture_output=True, text=True)
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", *sorted(sources)],
                            capture_output=True, text=True)
    if changed.returncode or commit.returncode or not commit.stdout.strip():
        raise InputError("git could not name the commit of the layout's sources")
    if changed.stdout.strip():
        raise InputError("the layout's sources have uncommitted changes: " + changed.stdout.split()[1])
    return commit.stdout.strip()


# reStructuredText

def table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def literal(names):
    return ", ".join(f"``{name}``" for name in names)


def shown(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def write_tables(arguments, layout, commit, clocks, chains):
    x0, y0, x1, y1 = (micron(layout, value) for value in layout.die)
    core = [micron(layout, value) for value in core_area(layout)]
    lines = [
        f".. Generated by make integration-tables (scripts/integration_tables.py) from the layout of commit {commit}.",
        "   Do not edit. Sources: the routed DEF, the chain record and the clock reports at SS and FF.",
        "",
    ]

    lines += [".. begin outline", ""]
    lines += [f"The die is {x1 - x0:.2f} x {y1 - y0:.2f} um, with its origin at the south-west corner. The "
              f"standard-cell rows span {core[0]:.2f} to {core[2]:.2f} um east and {core[1]:.2f} to {core[3]:.2f} um "
              f"north (layout of {commit}).", ""]
    lines += [".. end outline", ""]

    lines += [".. begin pins", ""]
    rows = []
    for interface, ports, side, layers, count, low, high, pitch, closest in pin_rows(layout):
        position = f"{low:.3f}" if count == 1 else f"{low:.3f} to {high:.3f}"
        rows.append((interface, literal(ports), side, layers, count, position,
                     shown(pitch, 3), shown(closest, 3)))
    lines += table(f"Signal pins by interface, layout of {commit}", [18, 30, 8, 8, 6, 16, 7, 7],
                   ("Interface", "Ports", "Side", "Layers", "Pins", "Position (um)", "Pitch", "Closest"), rows)
    lines += [".. end pins", ""]

    lines += [".. begin supply", ""]
    rows = [(f"``{name}``", layer, count, f"{width:.2f}", shown(pitch), f"{first:.2f}", f"{low:.2f} to {high:.2f}")
            for name, layer, count, width, pitch, first, low, high in supply_rows(layout)]
    lines += table(f"Supply pins, layout of {commit}", [10, 8, 8, 10, 10, 22, 22],
                   ("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First strap, west edge (um)",
                    "North-south extent (um)"), rows)
    lines += [".. end supply", ""]

    lines += [".. begin srams", ""]
    rows = [(f"``{name}``", master, orient, f"{x:.3f}, {y:.3f}", f"{width:.2f} x {height:.2f}")
            for x, y, width, height, orient, master, name in sram_rows(layout, lef_sizes(arguments.lef))]
    lines += table(f"SRAMs from west to east, layout of {commit}", [44, 20, 8, 16, 14],
                   ("Instance", "Macro", "Orient", "Origin (um)", "Size (um)"), rows)
    lines += [".. end srams", ""]

    lines += [".. begin clocks", ""]
    slow, fast = (clocks[corner][0] for corner in CORNERS)
    if [row[:4] for row in slow] != [row[:4] for row in fast]:
        raise InputError("the clock reports at SS and FF list different sinks")
    rows = []
    for slow_row, fast_row in zip(slow, fast):
        mode, clock, sinks, count = slow_row[:4]
        figures = [f"{value:.1f}" for value in (*slow_row[4:], *fast_row[4:])]
        rows.append((mode, f"``{clock}``", sinks, f"{count:,}", *figures))
    verdicts = " and ".join(f"``{clocks[corner][1]}``" for corner in CORNERS)
    lines += table(f"Clock insertion in ps from the clock pin, make check-clocks on the layout of {commit} "
                   f"({verdicts})", [6, 11, 20, 7, 8, 8, 8, 8, 8, 8],
                   ("Mode", "Clock", "Sinks", "Count", "SS earliest", "SS mean", "SS latest", "FF earliest",
                    "FF mean", "FF latest"), rows)
    lines += [".. end clocks", ""]

    lines += [".. begin scan", ""]
    found = chain_rows(chains, layout)
    rows = [(index, f"``{clock}``", f"{length:,}", falling, leading, f"``{port_in}``", f"``{port_out}``")
            for index, clock, length, falling, leading, port_in, port_out in found]
    total = sum(row[2] for row in found)
    lines += table(f"Scan chains, {total:,} flops, chain record and DEF of the layout of {commit}",
                   [8, 14, 10, 14, 12, 16, 16],
                   ("Chain", "Clock", "Flops", "Falling-edge", "First edge", "Scan in", "Scan out"), rows)
    lines += [".. end scan", ""]

    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the SRAM sizes")
    parser.add_argument("--chains", required=True, help="chain record of the scan stitch")
    parser.add_argument("--clocks", nargs=2, required=True, metavar=("SS", "FF"), help="clock reports")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--stamps", help="stamp folder; the commit is that of the layout's sources")
    source.add_argument("--commit", help="name this commit instead")
    parser.add_argument("--more-stamps", nargs="*", default=[],
                        help="stamps of later steps on that layout, such as an ECO's, the last one that of the DEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        commit = arguments.commit or layout_commit(arguments.stamps, arguments.design, arguments.more_stamps)
        layout = read_def(arguments.design)
        clocks = {corner: read_clocks(path, corner, arguments.design)
                  for corner, path in zip(CORNERS, arguments.clocks)}
        chains = read_chains(arguments.chains, layout)
        text = write_tables(arguments, layout, commit, clocks, chains)
    except InputError as error:
        print(f"integration tables: FAIL, nothing written: {error}", file=sys.stderr)
        return 1

    out = Path(arguments.out)
    partial = out.with_name(out.name + ".partial")
    partial.write_text(text)
    partial.replace(out)
    print(f"integration tables: {out} from the layout of {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
