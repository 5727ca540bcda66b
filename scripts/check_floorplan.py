#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# edge and layers of each port, by name
PIN_SIDES = [
    (r"rx[ab]_(data\[\d+\]|frame|clk)$", "north"),
    (r"(out_|cap_out_)", "east"),
    (r"(cap_in_|mem_clk$)", "west"),
    (r"(reg_|scan_|core_clk$|\w+_rst_n$)", "south"),
]
SIDE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "east": {"M4", "M6"}, "west": {"M4", "M6"}}
CLOCK_PORTS = {"core_clk", "mem_clk", "rxa_clk", "rxb_clk"}
# cells that invert, by the kit's names
INVERTING = r"(INV|NAND|NOR|AOI|OAI)"
# single-input cells that a scan link may pass
REPEATERS = r"(BUF|HB|INV)"
# pins on the left edge of the master: where they face after each DEF orientation
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def fail(problems, text):
    problems.append(text)


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            masters[macro.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "pins": pins,
                "block": "CLASS BLOCK" in body,
            }
    return masters


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [
        (int(x) / scale, int(y) / scale, int(count), int(step) / scale)
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    ]

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return [item.strip() for item in found.group(1).split(";")] if found else []

    components = {}
    for item in section("COMPONENTS"):
        found = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
    pins = {}
    for item in section("PINS"):
        found = re.match(r"- (\S+) .*?LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item, re.S)
        if found and "+ SPECIAL" not in item:
            name, layer = found.group(1), found.group(2)
            x1, y1, x2, y2, x, y = (int(value) / scale for value in found.groups()[2:])
            direction = re.search(r"DIRECTION (\w+)", item).group(1)
            pins[unescape(name)] = (layer, x + (x1 + x2) / 2, y + (y1 + y2) / 2, direction)
    nets = {}
    for item in section("NETS"):
        found = re.match(r"- (\S+)(.*)", item, re.S)
        if found:
            nets[unescape(found.group(1))] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(2).split("+")[0])
            ]
    supply_layers = set()
    for item in section("SPECIALNETS"):
        supply_layers |= set(re.findall(r"(?:ROUTED|NEW) (M\d)", item))
    signal_layers = set()
    for item in section("NETS"):
        signal_layers |= set(re.findall(r"(?:ROUTED|NEW) (M\d)", item))
    return die, rows, components, pins, nets, supply_layers, signal_layers


def cell_box(components, masters, name):
    master, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--tolerance", type=float, default=8.0, help="utilization, percentage points")
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = read_lefs(args.lef)
    die, rows, components, pins, nets, supply_layers, signal_layers = read_def(args.def_file)
    problems = []
    for master, *_ in components.values():
        if master not in masters:
            sys.exit(f"check_floorplan: no LEF for {master}")

    # outline: aspect and long edges north and south
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["FLOORPLAN_ASPECT"])
    if abs(width / height - aspect) > 0.01 * aspect:
        fail(problems, f"outline {width:.2f} x {height:.2f} um is not {aspect:g}:1 with long edges north and south")

    # utilization of cells, taps and macros over the core, the rows' extent
    core = (
        min(x for x, y, count, step in rows),
        min(y for x, y, count, step in rows),
        max(x + count * step for x, y, count, step in rows),
        max(y for x, y, count, step in rows) + 0.27,
    )
    used = sum(masters[master]["size"][0] * masters[master]["size"][1] for master, *_ in components.values()
               if not master.startswith(("FILLER", "DECAP")))
    utilization = 100 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    target = float(settings["FLOORPLAN_UTILIZATION"])
    if abs(utilization - target) > args.tolerance:
        fail(problems, f"utilization {utilization:.1f}% is not within {args.tolerance:g} points of {target:g}%")

    # macros: inside the core, apart, orientation upright, keep-outs clear of cells
    macros = [name for name, (master, *_) in components.items() if masters[master]["block"]]
    halo = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    boxes = {name: cell_box(components, masters, name) for name in macros}
    for name, box in boxes.items():
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail(problems, f"macro {name} lies outside the core")
        if components[name][3] not in PIN_EDGE:
            fail(problems, f"macro {name} is turned ({components[name][3]}), so its M4 pins cross their tracks")
    for first in macros:
        for second in macros:
            a, b = boxes[first], boxes[second]
            if first < second and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(problems, f"macros {first} and {second} overlap")
    grid = defaultdict(list)
    for name, box in boxes.items():
        keep_out = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
        for column in range(int(keep_out[0] // 10), int(keep_out[2] // 10) + 1):
            grid[column].append((name, keep_out))
    for name, (master, x, y, orient) in components.items():
        if masters[master]["block"]:
            continue
        box = cell_box(components, masters, name)
        for macro, keep_out in grid[int(x // 10)] + grid[int(box[2] // 10)]:
            if box[0] < keep_out[2] - 1e-3 and keep_out[0] < box[2] - 1e-3 and box[1] < keep_out[3] - 1e-3 and keep_out[1] < box[3] - 1e-3:
                fail(problems, f"cell {name} stands in the keep-out of {macro}")
                break

    # each macro's pin edge faces the cells that its pins reach
    instance_nets = defaultdict(set)
    for net, terminals in nets.items():
        for inst, pin in terminals:
            instance_nets[inst].add(net)
    for name in macros:
        box = boxes[name]
        centre = (box[0] + box[2]) / 2
        reached = [components[inst] for net in instance_nets[name] for inst, pin in nets[net]
                   if inst != name and inst in components and not masters[components[inst][0]]["block"]]
        if not reached or components[name][3] not in PIN_EDGE:
            fail(problems, f"macro {name} reaches no cell")
            continue
        logic_x = sum(x for master, x, y, orient in reached) / len(reached)
        side = "west" if logic_x < centre else "east"
        if side != PIN_EDGE[components[name][3]]:
            fail(problems, f"macro {name} faces its pins {PIN_EDGE[components[name][3]]}, its logic lies {side}")

    # pins: side by name, edge layers, each forwarded clock at the centre of its lanes
    for name, (layer, x, y, direction) in pins.items():
        sides = [side for pattern, side in PIN_SIDES if re.match(pattern, name)]
        if not sides:
            fail(problems, f"pin {name} has no side in the plan")
            continue
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        if min(distance, key=distance.get) != sides[0]:
            fail(problems, f"pin {name} is on the {min(distance, key=distance.get)} edge, not the {sides[0]}")
        if layer not in SIDE_LAYERS[sides[0]]:
            fail(problems, f"pin {name} is on {layer}, across the {sides[0]} edge's tracks")
    for band in ("rxa", "rxb"):
        lanes = [pins[name][1] for name in pins if re.match(rf"{band}_(data\[\d+\]|frame)$", name)]
        if len(lanes) != 9 or f"{band}_clk" not in pins:
            fail(problems, f"{band} has {len(lanes)} lanes and {'a' if f'{band}_clk' in pins else 'no'} clock pin")
            continue
        pitch = (max(lanes) - min(lanes)) / 8
        if abs(pins[f"{band}_clk"][1] - sum(lanes) / 9) > pitch / 2:
            fail(problems, f"{band}_clk is not at the centre of its nine lanes")

    # scan chains: from each scan_in through SI and QN to its scan_out
    driver_of = {}
    readers = defaultdict(list)
    port_net = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_net[pin] = net
                if pin in pins and pins[pin][3] == "OUTPUT":
                    readers[net].append((inst, pin))
            elif masters[components[inst][0]]["pins"].get(pin) == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))
    for port in [name for name in pins if name in CLOCK_PORTS or name.startswith("scan_in")]:
        if port in port_net:
            driver_of[port_net[port]] = ("PIN", port)

    # Clock roots of a net, each with whether the clock arrives inverted.
    domains = {}

    def domain_of(net, depth=0):
        if net in domains or depth > 30:
            return domains.get(net, set())
        inst, pin = driver_of.get(net, (None, None))
        if inst == "PIN":
            found = {(pin, False)} if pin in CLOCK_PORTS else set()
        elif inst is None:
            found = set()
        else:
            master = components[inst][0]
            inputs = ["CLK"] if master.startswith("ICG") else [
                pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]
            inverting = re.match(INVERTING, master) is not None
            found = set()
            for pin in inputs:
                found |= {(root, inverted != inverting)
                          for root, inverted in domain_of(instance_pin_net.get((inst, pin)), depth + 1)}
        domains[net] = found
        return found

    instance_pin_net = {(inst, pin): net for net, terminals in nets.items() for inst, pin in terminals}

    def repeats(master):
        directions = list(masters[master]["pins"].values())
        return re.match(REPEATERS, master) is not None and directions.count("INPUT") == directions.count("OUTPUT") == 1

    # The routed design has hold buffers and repair buffers on scan links, often shared with the
    # functional loads of the same QN, so every branch through them is followed.
    def through_buffers(net, seen=None):
        seen = set() if seen is None else seen
        found = []
        for inst, pin in readers.get(net, []):
            if inst != "PIN" and repeats(components[inst][0]):
                if inst not in seen:
                    seen.add(inst)
                    output = next(name for name, direction in masters[components[inst][0]]["pins"].items()
                                  if direction == "OUTPUT")
                    found += through_buffers(instance_pin_net.get((inst, output)), seen)
            else:
                found.append((inst, pin))
        return found

    first_stages = settings["SYNCHRONIZER_FIRST_STAGES"].replace("*", ".*")
    plan = settings["SCAN_CHAINS"].split()
    expected = {plan[index]: int(plan[index + 1]) for index in range(0, len(plan), 2)}
    counted = defaultdict(int)
    chained = set()
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}
    chain_index = 0
    while f"scan_in[{chain_index}]" in pins:
        chain = []
        loads = through_buffers(port_net.get(f"scan_in[{chain_index}]"))
        while len(loads) == 1 and loads[0][1] == "SI" and loads[0][0] not in chained:
            chain.append(loads[0][0])
            chained.add(loads[0][0])
            tail = instance_pin_net.get((loads[0][0], "QN"))
            loads = [load for load in through_buffers(tail) if load[1] == "SI" or load[1].startswith("scan_out")]
        label = f"chain {chain_index}"
        if loads != [("PIN", f"scan_out[{chain_index}]")] or not chain:
            fail(problems, f"{label} does not run from scan_in[{chain_index}] to scan_out[{chain_index}]")
        clocks = set()
        edges = []
        for flop in chain:
            roots = domain_of(instance_pin_net.get((flop, "CLK")))
            clocks |= {root for root, inverted in roots}
            falling = {inverted != components[flop][0].startswith("SDFL") for root, inverted in roots}
            edges.append("fall" if falling == {True} else "rise")
        if len(clocks) != 1:
            fail(problems, f"{label} mixes clock domains {sorted(clocks)}")
        else:
            counted[clocks.pop()] += 1
        if edges != sorted(edges):
            fail(problems, f"{label} has a falling-edge flop behind a rising-edge one")
        if chain and re.fullmatch(first_stages, chain[-1]):
            fail(problems, f"{label} ends on the synchronizer stage {chain[-1]}")
        chain_index += 1
    if dict(counted) != expected:
        fail(problems, f"chains by domain {dict(counted)}, planned {expected}")
    if scan_flops - chained:
        fail(problems, f"{len(scan_flops - chained)} scan flops in no chain, such as {sorted(scan_flops - chained)[0]}")
    plain = [name for name, (master, *_) in components.items() if re.match(r"DFF|DHL|DLL", master)]
    if plain:
        fail(problems, f"{len(plain)} flops have no scan, such as {plain[0]}")

    # routing: signals on M1 to M7, supply reaching M8 and M9
    if settings.get("MAX_ROUTING_LAYER") != "M7" or settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        fail(problems, "signal routing is not held to M1 to M7")
    if not {"M8", "M9"} <= supply_layers:
        fail(problems, f"the supply grid has no straps on {sorted({'M8', 'M9'} - supply_layers)}")
    if signal_layers & {"M8", "M9"} or {pin[0] for pin in pins.values()} & {"M8", "M9"}:
        fail(problems, "signals use M8 or M9")

    for problem in problems:
        print(f"check_floorplan: {problem}")
    print(
        f"check_floorplan: {width:.2f} x {height:.2f} um, utilization {utilization:.1f}%, {len(macros)} macros, "
        f"{len(pins)} pins, {chain_index} scan chains, {len(problems)} problems"
    )
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
