#!/usr/bin/env python3
"""Abstract LEF of the block against the die, the pin script and the power grid of the routed DEF."""

import argparse
import re
import sys
from pathlib import Path

import numpy

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class CheckError(Exception):
    """An input that is missing or can't be read, which fails the check."""


def nm(text, where):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is no number")


# LEF
def lef_statements(path):
    """(line number, words) of each line; the writer puts one statement on a line."""
    statements = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if ";" in words[:-1]:
            raise CheckError(f"{path}:{number}: more than one statement on a line")
        statements.append((number, [word for word in words if word != ";"]))
    return statements


def read_lef(path):
    """The macro's size, origin, pins {name: {direction, use, shapes}} and obstructions {layer: rects} in nm."""
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    context = []
    pin = None
    layer = None
    for number, words in lef_statements(path):
        where = f"{path}:{number}"
        head = words[0]
        scope = context[-1] if context else "library"
        if head == "END":
            if not context:
                if words == ["END", "LIBRARY"]:
                    continue
                raise CheckError(f"{where}: END outside a block")
            closed = context.pop()
            if closed == "pin":
                pin = None
            layer = None
            continue
        if scope == "library":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if words == ["UNITS"]:
                context.append("units")
                continue
            if head == "MACRO" and len(words) == 2:
                if words[1] != "fde_slice":
                    raise CheckError(f"{where}: macro {words[1]}, expected fde_slice")
                context.append("macro")
                continue
        elif scope == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                continue
        elif scope == "macro":
            if head in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                continue
            if head == "ORIGIN" and len(words) == 3:
                macro["origin"] = (nm(words[1], where), nm(words[2], where))
                continue
            if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (nm(words[1], where), nm(words[3], where))
                continue
            if head == "PIN" and len(words) == 2:
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                context.append("pin")
                continue
            if words == ["OBS"]:
                context.append("obs")
                continue
        elif scope == "pin":
            if head == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
                continue
            if head == "USE" and len(words) == 2:
                pin["use"] = words[1]
                continue
            if head == "SHAPE" or head.startswith("ANTENNA"):
                continue
            if words == ["PORT"]:
                context.append("port")
                continue
        elif scope in ("port", "obs"):
            if head == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if head == "RECT" and len(words) == 5 and layer:
                rect = tuple(nm(value, where) for value in words[1:])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if scope == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                continue
        raise CheckError(f"{where}: unparsed statement '{' '.join(words)}'")
    if context:
        raise CheckError(f"{path}: {context[-1]} block without its END")
    if macro["size"] is None:
        raise CheckError(f"{path}: no SIZE")
    return macro


# pin script
PLACE_PIN = re.compile(r"^place_pin -pin_name \{([^}]+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                       r"-force_to_die_boundary$")


def read_pin_script(path):
    """{port: (layer, x, y)} in nm, as the floorplan script placed them."""
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        match = PLACE_PIN.match(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
        name, layer, x, y = match.groups()
        pins[name] = (layer, nm(x, f"{path}:{number}"), nm(y, f"{path}:{number}"))
    if not pins:
        raise CheckError(f"{path}: no place_pin line")
    return pins


# die and supply straps of the routed DEF
def read_def(path, layer):
    """Die box in nm and {net: [rects]} of the special wiring of the supplies on one layer."""
    die = None
    units = None
    straps = {net: [] for net in SUPPLIES}
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}:{number}: only a rectangular die is read")
                    die = tuple(numbers)
                elif words[0] == "SPECIALNETS":
                    section = "special"
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            if words[0] == "-":
                net = words[1] if words[1] in SUPPLIES else None
                continue
            if net is None:
                continue
            if "SHAPE" in words and "STRIPE" in words and layer in words:
                at = words.index(layer)
                if words[at - 1] not in ("ROUTED", "NEW"):
                    continue
                width = int(words[at + 1])
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", line)
                if len(points) != 2:
                    continue
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                half = width // 2
                if x1 == x2:
                    straps[net].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                elif y1 == y2:
                    straps[net].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                else:
                    raise CheckError(f"{path}:{number}: diagonal strap")
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = 1000 / units
    die = tuple(round(value * scale) for value in die)
    straps = {name: [tuple(round(value * scale) for value in rect) for rect in rects] for name, rects in straps.items()}
    return die, straps


def uncovered(box, rects):
    """Area in nm2 of box that no rect covers, and one uncovered point."""
    xs = sorted({box[0], box[2], *[min(max(r[0], box[0]), box[2]) for r in rects],
                 *[min(max(r[2], box[0]), box[2]) for r in rects]})
    ys = sorted({box[1], box[3], *[min(max(r[1], box[1]), box[3]) for r in rects],
                 *[min(max(r[3], box[1]), box[3]) for r in rects]})
    x_index = {value: index for index, value in enumerate(xs)}
    y_index = {value: index for index, value in enumerate(ys)}
    covered = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for left, bottom, right, top in rects:
        left, right = min(max(left, box[0]), box[2]), min(max(right, box[0]), box[2])
        bottom, top = min(max(bottom, box[1]), box[3]), min(max(top, box[1]), box[3])
        if left < right and bottom < top:
            covered[x_index[left]:x_index[right], y_index[bottom]:y_index[top]] = True
    widths = numpy.diff(numpy.array(xs, dtype=float))
    heights = numpy.diff(numpy.array(ys, dtype=float))
    area = (numpy.outer(widths, heights) * ~covered).sum()
    if area == 0:
        return 0.0, None
    i, j = numpy.argwhere(~covered)[0]
    return area, ((xs[i] + xs[i + 1]) / 2000, (ys[j] + ys[j + 1]) / 2000)


def side_of(x, y, width, height):
    sides = [name for name, hit in (("west", x == 0), ("east", x == width), ("south", y == 0),
                                    ("north", y == height)) if hit]
    return sides[0] if len(sides) == 1 else None


def check(lef_path, def_path, pin_path):
    """Report lines and the list of misses."""
    macro = read_lef(lef_path)
    placed = read_pin_script(pin_path)
    die, straps = read_def(def_path, SUPPLY_LAYER)
    misses = []
    lines = [f"Abstract {lef_path}", f"against {def_path} and {pin_path}", ""]

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    shown = f"{size[0] / 1000:g} x {size[1] / 1000:g} um, die {width / 1000:g} x {height / 1000:g} um"
    if size != (width, height) or macro["origin"] != (0, 0) or die[:2] != (0, 0):
        misses.append(f"size {shown}, origin {macro['origin']}")
    lines.append(f"size: {shown}: {'pass' if size == (width, height) else 'MISS'}")

    # signal pins
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    for name in sorted(set(signals) - set(placed)):
        misses.append(f"pin {name} is not in the pin script")
    for name in sorted(set(placed) - set(signals)):
        misses.append(f"port {name} has no PIN")
    sides = {}
    for name in sorted(set(placed) & set(signals)):
        layer, x, y = placed[name]
        side = side_of(x, y, width, height)
        if side is None:
            misses.append(f"port {name}: the pin script puts it at ({x / 1000}, {y / 1000}), on no single edge")
            continue
        sides[side] = sides.get(side, 0) + 1
        shapes = signals[name]["shapes"]
        if len(shapes) != 1:
            misses.append(f"pin {name}: {len(shapes)} shapes, expected 1")
            continue
        shape_layer, (left, bottom, right, top) = shapes[0]
        if shape_layer != layer:
            misses.append(f"pin {name}: on {shape_layer}, the pin script gives {layer}")
        if side in ("west", "east"):
            edge = left == 0 if side == "west" else right == width
            offset = (bottom + top) / 2 - y
        else:
            edge = bottom == 0 if side == "south" else top == height
            offset = (left + right) / 2 - x
        if not edge:
            misses.append(f"pin {name}: does not reach the {side} edge")
        if abs(offset) > 0.5:
            misses.append(f"pin {name}: {offset / 1000:+.3f} um along the {side} edge from the pin script")
    found = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    lines.append(f"signal pins: {len(signals)} in the LEF, {len(placed)} in the pin script ({found})")

    # obstructions on the signal layers
    pin_shapes = {}
    for pin in signals.values():
        for layer, rect in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append(rect)
    for layer in SIGNAL_LAYERS:
        area, point = uncovered(die, macro["obstructions"].get(layer, []) + pin_shapes.get(layer, []))
        if area:
            misses.append(f"{layer}: {area / 1e6:.3f} um2 outside the pins without OBS, e.g. at {point}")
        lines.append(f"{layer} obstruction outside the pins: {'full' if not area else f'{area / 1e6:.3f} um2 open'}")

    # supply pins on the grid's top straps
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        grid = sorted(straps[name])
        if pin is None:
            misses.append(f"supply {name} has no PIN")
            continue
        if pin["use"] != use:
            misses.append(f"supply {name}: USE {pin['use']}, expected {use}")
        other = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
        if other:
            misses.append(f"supply {name}: shapes on {', '.join(other)}")
        shapes = sorted(rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER)
        if not grid:
            misses.append(f"supply {name}: the DEF has no {SUPPLY_LAYER} strap")
        for rect in sorted(set(grid) - set(shapes)):
            misses.append(f"supply {name}: {SUPPLY_LAYER} strap {tuple(value / 1000 for value in rect)} has no pin")
        for rect in sorted(set(shapes) - set(grid)):
            misses.append(f"supply {name}: pin {tuple(value / 1000 for value in rect)} on no {SUPPLY_LAYER} strap")
        lines.append(f"supply {name}: {len(shapes)} pin shapes on {SUPPLY_LAYER}, {len(grid)} straps in the grid")

    lines.append("")
    lines += [f"miss: {text}" for text in misses]
    lines.append(f"abstract: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--pins", required=True, help="pin script of the floorplan")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)

    try:
        for path in (arguments.lef, arguments.design, arguments.pins):
            if not Path(path).is_file():
                raise CheckError(f"missing input: {path}")
        lines, misses = check(arguments.lef, arguments.design, arguments.pins)
    except CheckError as error:
        report.write_text(f"abstract: FAIL, no report: {error}\n")
        print(f"abstract: FAIL, no report: {error}", file=sys.stderr)
        return 1

    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
