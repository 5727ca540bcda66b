#!/usr/bin/env python3
"""Power, area, hold-buffer and clock-gating baseline of the routed slice under the workload."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_session import ReportError, add_design_arguments, check_inputs, number, read_raw, run_session  # noqa: E402

POWER_SCRIPT = Path(__file__).resolve().with_name("recovery_power.tcl")
HOLD_SCRIPT = Path(__file__).resolve().with_name("recovery_hold.tcl")
HOLD_SESSIONS = [("FF", "func"), ("FF", "shift"), ("SS", "func"), ("SS", "shift")]
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = {
    "sram": "SRAMs",
    "clock": "Clock network",
    "registers": "Registers",
    "logic": "Combinational logic",
    "hold": "Hold buffers",
    "lane": "Lane delay and branch cells",
    "other": "Taps, fill, decap, ties",
}
CLOCK_PARTS = {"tree": "tree buffers, inverters, muxes", "gate": "clock gates", "pins": "flop clock pins"}
OTHER_PARTS = {"tap": "taps", "fill": "fill", "decap": "decap", "tie": "ties"}
VT_CLASSES = ["R", "L", "SL"]

SRAM_PINS = [
    ("SRAM address", ("addr_in", "raddr_in", "waddr_in")),
    ("SRAM write data", ("wd_in", "wdata_in")),
    ("SRAM write mask", ("wmask_in",)),
    ("SRAM write enable, chip select", ("we_in", "ce_in", "wen_in", "ren_in")),
]
PIN_CLASSES = ["scan input (SI)", "functional D"] + [name for name, _ in SRAM_PINS] + ["SRAM other", "other"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def power_liberty(folder):
    """The Liberty files that the power check's own session read, from the script it left in power/. Files that
    it wrote into its folder are read from this copy of the folder."""
    script = folder / "power" / "power.tcl"
    text = script.read_text()
    found = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.M)
    libraries = re.findall(r'"([^"]+)"', found[1]) if found else []
    if not libraries or not here:
        raise ReportError(f"{script}: no Liberty list or folder")
    origin = Path(here[1]).parent
    chosen = []
    for library in libraries:
        path = Path(library)
        chosen.append(str(folder / path.relative_to(origin)) if path.is_relative_to(origin) else library)
    return chosen


def read_instances(path):
    """{instance: (cell, internal, switching, leakage)} in W from the power check's table."""
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise ReportError(f"{path}: header is not {' '.join(TSV_HEADER)}")
        for index, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{index}"
            if len(fields) != 6:
                raise ReportError(f"{where}: {len(fields)} fields, not 6")
            name, cell = fields[:2]
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise ReportError(f"{where}: the parts do not add up to the total")
            if name in rows:
                raise ReportError(f"{where}: {name} listed twice")
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def vt_class(master):
    for vt in VT_CLASSES:
        if master.endswith(f"_{vt}"):
            return vt
    return None


def parse_power(lines, source):
    cells, flops, gates, behind = {}, {}, {}, {}
    for index, words in enumerate(lines[1:-1], start=2):
        where = f"{source}:{index}"
        kind = words[0]
        if kind == "activity" and len(words) == 2:
            continue
        if kind == "cell" and len(words) == 5:
            cells[words[1]] = (words[2], number(words[3], where), words[4])
        elif kind == "flop" and len(words) == 7:
            flops[words[1]] = (words[2], *(number(text, where) for text in words[3:]))
        elif kind == "gate" and len(words) == 9:
            gates[words[1]] = {"clock": words[2], "clock_density": number(words[3], where),
                               "gated_density": number(words[4], where), "enable_duty": number(words[5], where),
                               "flops": int(number(words[6], where)), "srams": int(number(words[7], where)),
                               "inner": int(number(words[8], where))}
        elif kind == "behind" and len(words) == 3:
            behind[words[1]] = words[2]
        else:
            raise ReportError(f"{where}: unreadable line '{' '.join(words)}'")
    return cells, flops, gates, behind


def parse_hold(lines, source):
    """{buffer: [(pin, via)]} and {pin: path or None}, each path a dict in ps."""
    delays, ends = {}, {}
    fields = ["slack", "launch", "capture", "crpr", "uncertainty", "margin", "arrival"]
    for index, words in enumerate(lines[1:-1], start=2):
        where = f"{source}:{index}"
        if words[0] == "delays" and len(words) == 4:
            delays.setdefault(words[1], []).append((words[2], words[3]))
        elif words[0] == "endpoint" and len(words) == 5 and words[4] == "none":
            ends[words[1]] = {"kind": words[2], "master": words[3], "path": None}
        elif words[0] == "endpoint" and len(words) == 17:
            path = {name: number(text, where) for name, text in zip(fields, words[4:11])}
            path["launch_cell"] = words[11]
            path["launch_delay"] = number(words[12], where)
            path["buffers"] = number(words[13], where)
            path["launch_clock"], path["capture_clock"], path["start"] = words[14:17]
            ends[words[1]] = {"kind": words[2], "master": words[3], "path": path}
        else:
            raise ReportError(f"{where}: unreadable line '{' '.join(words)}'")
    if not delays:
        raise ReportError(f"{source}: no hold buffers found")
    return delays, ends


def pin_class(pin, kind):
    name = pin.rsplit("/", 1)[-1].split("[")[0]
    if kind == "flop" and name == "SI":
        return "scan input (SI)"
    if kind == "flop" and name == "D":
        return "functional D"
    if kind == "macro":
        for label, names in SRAM_PINS:
            if name in names:
                return label
        return "SRAM other"
    return "other"


def other_kind(pin, kind):
    """Short description of a pin in the class 'other'."""
    if kind == "port":
        return "output port"
    return f"{kind} {pin.rsplit('/', 1)[-1]}"


def group_of(name, master, kind, hold_cells, lane_cells):
    if kind == "macro":
        return "sram", None
    if kind in OTHER_PARTS:
        return "other", kind
    if kind == "gate":
        return "clock", "gate"
    if kind == "flop":
        return "registers", None
    if any(fnmatchcase(name, pattern) for pattern in hold_cells):
        return "hold", None
    if any(fnmatchcase(name, pattern) for pattern in lane_cells):
        return "lane", None
    if kind == "clock":
        return "clock", "tree"
    return "logic", None


class Table:
    def __init__(self, title, columns, widths):
        self.lines = [title, ""]
        self.widths = widths
        self.row(*columns)
        self.lines.append("-" * (sum(widths) + len(widths) - 1))

    def row(self, *values):
        cells = []
        for index, (value, width) in enumerate(zip(values, self.widths)):
            cells.append(f"{value:<{width}}" if index == 0 else f"{value:>{width}}")
        self.lines.append(" ".join(cells).rstrip())

    def text(self):
        return "\n".join(self.lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def ps(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def power_section(instances, cells, flops, macro_mw, figures, hold_cells, lane_cells):
    """Tables of power, leakage by Vt and area by group, and the cross-checks against the sign-off."""
    unknown = sorted(set(cells) ^ set(instances))
    if unknown:
        raise ReportError(f"{len(unknown)} instances differ between the layout and power/instances.tsv, "
                          f"such as {unknown[0]}")
    for name, (master, _area, _kind) in cells.items():
        if instances[name][0] != master:
            raise ReportError(f"{name} is {master} in the layout but {instances[name][0]} in power/instances.tsv")

    # The session's own flop power must be the power check's.
    for name, (_clock, internal, switching, leakage, _pin) in flops.items():
        _cell, *listed = instances[name]
        for own, theirs in zip((internal, switching, leakage), listed):
            if abs(own - theirs) > 1e-3 * abs(theirs) + 1e-12:
                raise ReportError(f"{name}: the session gives {own:.4e} W where power/instances.tsv has {theirs:.4e}")

    power = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    parts = {part: [0.0, 0.0, 0.0] for part in list(CLOCK_PARTS) + list(OTHER_PARTS)}
    leakage_vt = {group: dict.fromkeys(VT_CLASSES, 0.0) for group in GROUPS}
    area = {group: 0.0 for group in GROUPS}
    count = {group: 0 for group in GROUPS}
    area_parts = {part: 0.0 for part in parts}
    count_parts = {part: 0 for part in parts}
    count_vt = dict.fromkeys(VT_CLASSES, 0)
    specified = 0.0
    for name, (master, cell_area, kind) in cells.items():
        _cell, internal, switching, leakage = instances[name]
        group, part = group_of(name, master, kind, hold_cells, lane_cells)
        if group == "sram":
            if master not in macro_mw:
                raise ReportError(f"no specified power for SRAM {master} in the limits")
            specified += macro_mw[master] * 1e-3
            internal += macro_mw[master] * 1e-3
        if kind == "flop":
            pin = flops[name][4]
            internal -= pin
            parts["pins"][1] += pin
            power["clock"][1] += pin
        for index, value in enumerate((switching, internal, leakage)):
            power[group][index] += value
            if part:
                parts[part][index] += value
        vt = vt_class(master)
        if vt:
            leakage_vt[group][vt] += leakage
            if kind not in OTHER_PARTS:
                count_vt[vt] += 1
        area[group] += cell_area
        count[group] += 1
        if part:
            area_parts[part] += cell_area
            count_parts[part] += 1

    total = sum(sum(values) for values in power.values())
    if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise ReportError(f"groups add up to {total * 1e3:.3f} mW, the sign-off reports {figures['power_mw']:.3f} mW")

    table = Table("Power by group (mW)", ["group", "switching", "internal", "leakage", "total", "share"],
                  [38, 10, 10, 10, 10, 7])
    for group, label in GROUPS.items():
        switching, internal, leakage = power[group]
        table.row(label, mw(switching), mw(internal), mw(leakage), mw(switching + internal + leakage),
                  f"{100 * sum(power[group]) / total:.1f}%")
        subparts = CLOCK_PARTS if group == "clock" else OTHER_PARTS if group == "other" else {}
        for part, part_label in subparts.items():
            switching, internal, leakage = parts[part]
            table.row(f"  {part_label}", mw(switching), mw(internal), mw(leakage), mw(switching + internal + leakage), "")
    table.row("total", mw(sum(values[0] for values in power.values())), mw(sum(values[1] for values in power.values())),
              mw(sum(values[2] for values in power.values())), mw(total), "")
    text = table.text()
    text += (f"\nSRAM internal power is the specified {specified * 1e3 / max(count['sram'], 1):.2f} mW an SRAM "
             f"({specified * 1e3:.1f} mW in all), which the power check adds to the SRAM views' own figures. Flop "
             f"clock pins hold the internal power of the flops' CLK pins alone, and registers the rest of the flops' "
             f"power. The sign-off reports {figures['power_mw']:.3f} mW.\n\n")

    table = Table("Leakage by Vt class (mW)", ["group", "R", "L", "SL"], [38, 10, 10, 10])
    for group, label in GROUPS.items():
        if group == "sram":
            continue
        table.row(label, *(mw(leakage_vt[group][vt]) for vt in VT_CLASSES))
    table.row("total", *(mw(sum(leakage_vt[group][vt] for group in GROUPS)) for vt in VT_CLASSES))
    text += table.text()
    cells_vt = sum(count_vt.values())
    text += ("\nStandard cells other than taps, fill, decap and ties: " +
             ", ".join(f"{vt} {count_vt[vt]} ({100 * count_vt[vt] / cells_vt:.1f}%)" for vt in VT_CLASSES) + "\n\n")

    table = Table("Cell area by group (um2)", ["group", "cells", "area", "share"], [38, 10, 12, 7])
    all_area = sum(area.values())
    for group, label in GROUPS.items():
        table.row(label, count[group], f"{area[group]:.1f}", f"{100 * area[group] / all_area:.1f}%")
        subparts = {"gate": "clock gates"} if group == "clock" else OTHER_PARTS if group == "other" else {}
        for part, part_label in subparts.items():
            table.row(f"  {part_label}", count_parts[part], f"{area_parts[part]:.1f}", "")
    table.row("total", sum(count.values()), f"{all_area:.1f}", "")
    text += table.text()
    standard = all_area - area["sram"] - sum(area_parts[part] for part in ("tap", "fill", "decap"))
    text += (f"\nThe clock network's area is its cells' (tree and gates), and the flops' area stands with the "
             f"registers. Standard cells without SRAMs, taps, fill and decap: {standard:.1f} um2.\n\n")
    return text


def hold_section(sessions, hold_cells):
    """Hold buffers by the pin that they delay, and each class's median and worst path at the binding corner."""
    delays = sessions[("FF", "func")][0]
    for key, (other, _ends) in sessions.items():
        if other != delays:
            raise ReportError(f"the {key[1]} {key[0]} session traced the hold buffers differently")

    # each pin's worst hold path at FF and at SS, over both modes
    def worst(corner, pin):
        found = None
        for mode in ("func", "shift"):
            path = sessions[(corner, mode)][1][pin]["path"]
            if path and (found is None or path["slack"] < found["slack"]):
                found = dict(path, mode=mode)
        return found

    ends = sessions[("FF", "func")][1]
    paths = {pin: (worst("FF", pin), worst("SS", pin)) for pin in ends}

    def fast_slack(pin):
        return paths[pin][0]["slack"] if paths[pin][0] else float("inf")

    # A buffer that delays several pins counts with the one of least slack at FF.
    classes = {name: [] for name in PIN_CLASSES}
    buffers_of = {}
    through = {name: 0 for name in PIN_CLASSES}
    from_port = {name: 0 for name in PIN_CLASSES}
    others = {}
    for buffer, pins in delays.items():
        pin, via = min(pins, key=lambda item: fast_slack(item[0]))
        kind = ends[pin]["kind"]
        label = pin_class(pin, kind)
        classes[label].append(buffer)
        buffers_of.setdefault(pin, []).append(buffer)
        if via != "-":
            through[label] += 1
        if paths[pin][0] and paths[pin][0]["launch_cell"] == "port":
            from_port[label] += 1
        if label == "other":
            others[other_kind(pin, kind)] = others.get(other_kind(pin, kind), 0) + 1

    timed = [pin for pin in buffers_of if paths[pin][0]]
    bound = [pin for pin in timed if paths[pin][1] is None or paths[pin][0]["slack"] <= paths[pin][1]["slack"]]
    untimed = len(buffers_of) - len(timed)
    total = sum(len(items) for items in classes.values())
    table = Table(f"Hold buffers ({', '.join(hold_cells)}) by the pin that they delay",
                  ["pin class", "buffers", "share", "pins", "via a cell", "from a port", "met without", "10 ps without"],
                  [34, 8, 7, 7, 11, 12, 12, 14])

    def unbuffered(pins, least):
        return sum(len(buffers_of[pin]) for pin in pins
                   if paths[pin][0] and paths[pin][0]["slack"] - paths[pin][0]["buffers"] >= least)

    for label in PIN_CLASSES:
        pins = {pin for pin in buffers_of if pin_class(pin, ends[pin]["kind"]) == label}
        table.row(label, len(classes[label]), f"{100 * len(classes[label]) / total:.1f}%", len(pins), through[label],
                  from_port[label], unbuffered(pins, 0.0), unbuffered(pins, 10.0))
    table.row("total", total, "", len(buffers_of), sum(through.values()), sum(from_port.values()),
              unbuffered(buffers_of, 0.0), unbuffered(buffers_of, 10.0))
    text = table.text()
    if others:
        text += "\nOther pins: " + ", ".join(f"{name} {number}" for name, number in sorted(others.items())) + "\n"
    if untimed:
        text += f"\n{untimed} of the pins end no hold path at FF in either mode, and are left out below.\n"
    text += (f"\nVia a cell counts buffers that reach their pin through a plain cell (such as an inverter), and from "
             f"a port those whose worst path at FF starts at an input port. Met without counts the buffers of pins whose "
             f"slack at FF less the delay of their buffers is still positive, and 10 ps without those of pins that keep "
             f"10 ps. Of the "
             f"{len(timed)} pins with a hold path at FF, {len(bound)} have less slack at FF than at SS, both modes taken, so the "
             f"figures below are FF's, from the mode of least slack (shift with scan_en free, so that gated flops "
             f"are clocked).\n\n")

    rows = [("Launch clock (early)", lambda p: p["launch"]),
            ("Capture clock (late)", lambda p: p["capture"]),
            ("Pessimism taken back", lambda p: p["crpr"]),
            ("Effective skew", lambda p: p["capture"] - p["launch"] - p["crpr"]),
            ("Uncertainty", lambda p: p["uncertainty"]),
            ("Hold time", lambda p: p["margin"]),
            ("Clock to output or input delay", lambda p: p["launch_delay"]),
            ("Hold buffers", lambda p: p["buffers"]),
            ("Rest of the data path", lambda p: p["arrival"] - p["launch"] - p["launch_delay"] - p["buffers"]),
            ("Data path delay", lambda p: p["arrival"] - p["launch"]),
            ("Slack", lambda p: p["slack"]),
            ("Slack without the buffers", lambda p: p["slack"] - p["buffers"])]
    for label in PIN_CLASSES:
        pins = sorted((pin for pin in timed if pin_class(pin, ends[pin]["kind"]) == label),
                      key=lambda pin: (paths[pin][0]["slack"] - paths[pin][0]["buffers"], pin))
        if not pins:
            continue
        chosen = [("median", pins[len(pins) // 2]), ("worst", pins[0])]
        # Paths from input ports have a budget of their own, so their median is shown apart.
        ported = [pin for pin in pins if paths[pin][0]["launch_cell"] == "port"]
        if ported and len(ported) < len(pins):
            chosen.append(("port median", ported[len(ported) // 2]))
        table = Table(f"Hold at FF, {label}: {len(pins)} pins, {len(ported)} of them from ports, ranked by slack "
                      f"without the buffers (ps)", ["", *(name for name, _ in chosen)], [32, 12, 12, 12][:len(chosen) + 1])
        for row, value in rows:
            table.row(row, *(ps(value(paths[pin][0])) for _, pin in chosen))
        table.row("Buffers on the pin", *(len(buffers_of[pin]) for _, pin in chosen))
        text += table.text()
        for name, pin in chosen:
            path = paths[pin][0]
            slow = paths[pin][1]
            slow_text = f"{slow['slack']:.1f} ps at SS" if slow else "no path at SS"
            text += (f"  {name}: {pin} from {path['start']} ({path['launch_cell']}), {path['launch_clock']} to "
                     f"{path['capture_clock']}, {path['mode']} mode; {slow_text}\n")
        text += "\n"
    return text


def gating_section(cells, flops, gates, behind, large):
    all_flops = [name for name, (_master, _area, kind) in cells.items() if kind == "flop"]
    gated = [name for name in all_flops if name in behind]
    text = (f"Clock gating: {len(gated)} of {len(all_flops)} flops ({100 * len(gated) / len(all_flops):.1f}%) sit "
            f"behind one of {len(gates)} clock gates. The enabled share is the gated clock's edges over the "
            f"clock's at the gate, the enable duty the time for which ENA is high.\n\n")

    by_clock = {}
    for name in all_flops:
        clock = flops[name][0]
        entry = by_clock.setdefault(clock, [0, 0, 0.0, 0.0])
        entry[0] += 1
        entry[2] += flops[name][4]
        if name in behind:
            entry[1] += 1
            entry[3] += flops[name][4]
    table = Table("Flops by clock", ["clock", "flops", "gated", "clock-pin mW", "of it gated"], [24, 8, 8, 13, 12])
    for clock, (count, gated_count, pin, gated_pin) in sorted(by_clock.items()):
        table.row(clock, count, gated_count, mw(pin), mw(gated_pin))
    text += table.text() + "\n"

    def enabled(gate):
        return gate["gated_density"] / gate["clock_density"] if gate["clock_density"] > 0 else 0.0

    big = sorted((name for name, gate in gates.items() if gate["flops"] >= large),
                 key=lambda name: (-gates[name]["flops"], name))
    table = Table(f"Clock gates with {large} flops or more", ["gate", "clock", "flops", "enabled", "ENA duty"],
                  [62, 10, 7, 9, 9])
    for name in big:
        gate = gates[name]
        table.row(name, gate["clock"], gate["flops"], f"{100 * enabled(gate):.1f}%", f"{100 * gate['enable_duty']:.1f}%")
    small = [gate for name, gate in gates.items() if name not in big]
    small_flops = sum(gate["flops"] for gate in small)
    if small:
        weighted = sum(enabled(gate) * gate["flops"] for gate in small) / max(small_flops, 1)
        table.row(f"{len(small)} smaller gates", "", small_flops, f"{100 * weighted:.1f}%", "")
    text += table.text()
    all_gated = sum(gate["flops"] for gate in gates.values())
    weighted = sum(enabled(gate) * gate["flops"] for gate in gates.values()) / max(all_gated, 1)
    srams = sum(gate["srams"] for gate in gates.values())
    inner = sum(gate["inner"] for gate in gates.values())
    text += (f"\nOver all gated flops the enabled share is {100 * weighted:.1f}%, weighted by flops. "
             f"{srams} SRAM clock pins and {inner} gates sit behind a gate.\n")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--signoff", required=True, help="sign-off output folder with the power group's results")
    parser.add_argument("--liberty-ss", nargs="+", default=[], help="SS Liberty, SRAM views included")
    parser.add_argument("--liberty-ff", nargs="+", default=[], help="FF Liberty, SRAM views included")
    parser.add_argument("--sdc", nargs="+", default=[], metavar="MODE=SDC", help="func and shift constraints")
    parser.add_argument("--limits", required=True, help="limits file with the specified SRAM power")
    parser.add_argument("--hold-cells", nargs="+", default=["hold*"], help="name patterns of hold buffers")
    parser.add_argument("--lane-cells", nargs="+", default=["rx?_lane_delay*", "rx?_capture_clock*"],
                        help="name patterns of the receive lanes' delay and capture-branch cells")
    parser.add_argument("--large-gate", type=int, default=100, help="flops that make a clock gate large")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--raw", action="store_true", help="read the raw files of an earlier run, run nothing")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        folder = Path(arguments.signoff)
        instances_path = folder / "power" / "instances.tsv"
        activity = folder / "activity" / "activity.tcl"
        summary = folder / "report.json"
        # ASAP7 has one RC set, so sign-off's SS extraction serves FF as well where it wrote no FF file.
        spef = {corner: folder / "parasitics" / f"{corner}.spef" for corner in ("SS", "FF")}
        if not spef["FF"].is_file():
            spef["FF"] = spef["SS"]
        sdc = dict(item.split("=", 1) for item in arguments.sdc if "=" in item)
        if set(sdc) != {"func", "shift"}:
            raise ReportError("give --sdc func=FILE shift=FILE")
        liberty = {"SS": arguments.liberty_ss, "FF": arguments.liberty_ff}
        arguments.spef = str(spef["SS"])
        check_inputs(arguments, list(sdc.values()), liberty["SS"] + liberty["FF"])
        named = [instances_path, activity, summary, folder / "power" / "power.tcl", Path(arguments.limits)]
        missing = [str(path) for path in named if not path.is_file()]
        if missing:
            raise ReportError("missing input: " + ", ".join(missing))

        # the sign-off run must have read this layout, and its power group must have passed
        report = json.loads(summary.read_text())
        power_check = report.get("checks", {}).get("power", {})
        if power_check.get("status") != "pass":
            raise ReportError(f"{summary}: the power check did not pass ({power_check.get('status', 'not run')})")
        figures = {name: entry["value"] for name, entry in power_check.get("figures", {}).items()}
        if "power_mw" not in figures:
            raise ReportError(f"{summary}: no power_mw figure")
        design_sha = sha256(arguments.design)
        layouts = [path for path, digest in report.get("inputs", {}).items()
                   if path.endswith((".def", ".odb")) and digest == design_sha]
        if not layouts:
            raise ReportError(f"{summary}: the sign-off read no layout with the sha256 of {arguments.design}")
        workload = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), "")
        macro_mw = tomllib.loads(Path(arguments.limits).read_text()).get("power", {}).get("macro_mw", {})
        instances = read_instances(instances_path)

        work = Path(arguments.work)
        settings = {"BASELINE_ACTIVITY": str(activity), "BASELINE_HOLD_CELLS": " ".join(arguments.hold_cells)}
        if len(arguments.hold_cells) != 1:
            raise ReportError("the hold session takes one name pattern")
        jobs = [("power", "SS", "func", POWER_SCRIPT, work / "baseline_power.raw", {})]
        power_libraries = power_liberty(folder)
        missing = [path for path in power_libraries if not Path(path).is_file()]
        if missing:
            raise ReportError("missing Liberty of the power check: " + ", ".join(missing))
        for corner, mode in HOLD_SESSIONS:
            jobs.append(("hold", corner, mode, HOLD_SCRIPT, work / f"baseline_hold_{mode}_{corner}.raw",
                         {"CHECK_REFERENCE_PINS": "1"}))

        def session(job):
            part, corner, mode, script, raw, extra = job
            if arguments.raw:
                return read_raw(raw)
            design = argparse.Namespace(**vars(arguments))
            design.spef = str(spef[corner])
            libraries = power_libraries if part == "power" else liberty[corner]
            return run_session(script, raw, design, corner, mode, sdc[mode], libraries,
                               settings={**settings, **extra})

        with ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as pool:
            results = list(pool.map(session, jobs))

        cells, flops, gates, behind = parse_power(results[0], jobs[0][4])
        hold = {(corner, mode): parse_hold(lines, raw) for (_p, corner, mode, _s, raw, _e), lines
                in zip(jobs[1:], results[1:])}
        missing_flops = [name for name, (_m, _a, kind) in cells.items() if kind == "flop" and name not in flops]
        if missing_flops:
            raise ReportError(f"no clock-pin power for {len(missing_flops)} flops, such as {missing_flops[0]}")

        text = (f"Baseline of {arguments.design} (sha256 {design_sha[:12]}) from the sign-off folder {folder}\n"
                f"Power: {workload}; {figures.get('workload_ns', 0):.0f} ns of workload.\n\n")
        text += power_section(instances, cells, flops, macro_mw, figures, arguments.hold_cells, arguments.lane_cells)
        text += hold_section(hold, arguments.hold_cells)
        text += gating_section(cells, flops, gates, behind, arguments.large_gate)
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"baseline: FAIL, {error}", file=sys.stderr)
        return 1

    report_path = Path(arguments.report)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text(text)
    print(text)
    print(f"baseline: written to {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
