#!/usr/bin/env python3
"""Where two timers' hold slacks part, endpoint by endpoint: launch clock, data path, capture clock, clock
reconvergence pessimism removal and hold time, from two full path reports of the same design."""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

PARTS = ["launch", "data", "capture", "crpr", "hold"]
CLASSES = ["sram", "cap_in", "scan", "data", "port", "other"]
TIMED = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$")
TOTAL = re.compile(r"^\s+(-?[0-9.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$")
PIN = re.compile(r"^[\^v]\s+(\S+)")
# lines of a path that carry no figure used here
OTHER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|\s+\(|\s+Delay\s+Time|-+$|\s*$|\[WARNING|"
                   r"\s+-?[0-9.]+\s+(data|clock|[\^v]\s))")


class ReportError(Exception):
    pass


def read_paths(path):
    """Each endpoint's worst path as {pin: {slack, launch, data, capture, crpr, hold}}, in ps."""
    if not Path(path).is_file():
        raise ReportError(f"{path}: missing")
    paths = {}
    record = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("Startpoint:"):
            record = {"launch": 0.0, "capture": 0.0, "crpr": 0.0, "hold": 0.0, "required": False, "pin": None}
            continue
        if record is None:
            if OTHER.match(line):
                continue
            raise ReportError(f"{path}:{number}: unparsed line: {line[:100]}")
        total = TOTAL.match(line)
        timed = TIMED.match(line)
        if total:
            value = float(total[1])
            if total[2] == "data arrival time" and not record["required"]:
                if record["pin"] is None:
                    raise ReportError(f"{path}:{number}: a path without an endpoint pin")
                record["data"] = value - record["launch"]
                record["required"] = True
            elif total[2].startswith("slack"):
                record["slack"] = value
                pin = record["pin"].replace("\\", "")
                if pin not in paths or value < paths[pin]["slack"]:
                    paths[pin] = {key: record[key] for key in ["slack", *PARTS]}
                record = None
        elif timed:
            delay, description = float(timed[1]), timed[3]
            side = "capture" if record["required"] else "launch"
            if description.startswith("clock network delay"):
                record[side] = delay
            elif description.startswith("clock reconvergence pessimism"):
                record["crpr"] = delay
            elif description.startswith(("library hold time", "output external delay")) and record["required"]:
                record["hold"] = delay
            elif not record["required"] and PIN.match(description):
                record["pin"] = PIN.match(description)[1]
        elif not OTHER.match(line):
            raise ReportError(f"{path}:{number}: unparsed line: {line[:100]}")
    if record is not None:
        raise ReportError(f"{path}: the last path has no slack")
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


def summary(values):
    ordered = sorted(values)
    return statistics.fmean(ordered), ordered[0], ordered[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True, help="full hold path report, the side that is subtracted from")
    parser.add_argument("--second", required=True, help="full hold path report of the same design")
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    parser.add_argument("--pairs", required=True, help="hold_correlation.py's pairs, for class and flow slack")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--under", type=float, default=30.0)
    parser.add_argument("--equal", nargs=2, action="append", default=[], metavar=("SIDE", "COLUMN"),
                        help="the side (first or second) must give the pairs' column (flow_ps or signoff_ps)")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    try:
        sides = {"first": read_paths(arguments.first), "second": read_paths(arguments.second)}
        if not Path(arguments.pairs).is_file():
            raise ReportError(f"{arguments.pairs}: missing")
        with open(arguments.pairs) as stream:
            pairs = {row["pin"]: row for row in csv.DictReader(stream, delimiter="\t")
                     if row["mode"] == arguments.mode and row["corner"] == arguments.corner}
        if not pairs:
            raise ReportError(f"{arguments.pairs}: no pair for {arguments.mode} {arguments.corner}")
        for name, paths in sides.items():
            missing = set(pairs) - set(paths)
            if missing:
                raise ReportError(f"{name}: {len(missing)} endpoints of the pairs have no path, such as {min(missing)}")
        for side, column in arguments.equal:
            worst = max(abs(sides[side][pin]["slack"] - float(row[column])) for pin, row in pairs.items())
            if worst > 0.01:
                raise ReportError(f"{side} differs from {column} by up to {worst:.3f} ps")
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"hold parts: FAIL, {error}", file=sys.stderr)
        return 1

    first, second = sides["first"], sides["second"]
    lines = [f"Hold slack of {arguments.names[0]} minus {arguments.names[1]}, {arguments.mode} {arguments.corner}, ps",
             "Each part is the first less the second,"
             " and slack = launch + data - capture - uncertainty - crpr - hold.", ""]
    for side, column in arguments.equal:
        lines.append(f"{arguments.names[0] if side == 'first' else arguments.names[1]} gives {column} at every endpoint"
                     f" within 0.01 ps")
    if arguments.equal:
        lines.append("")
    lines.append(f"{'class':<8} {'set':<6} {'ends':>6} {'slack mean':>11} {'min':>7} {'max':>7}"
                 + "".join(f" {part:>8}" for part in PARTS))
    for name in [*CLASSES, "all"]:
        for label, keep in (("all", lambda row: True), ("under", lambda row: float(row["flow_ps"]) < arguments.under)):
            chosen = [pin for pin, row in pairs.items() if (name == "all" or row["class"] == name) and keep(row)]
            if not chosen:
                continue
            mean, low, high = summary(first[pin]["slack"] - second[pin]["slack"] for pin in chosen)
            parts = [statistics.fmean(first[pin][part] - second[pin][part] for pin in chosen) for part in PARTS]
            lines.append(f"{name:<8} {label:<6} {len(chosen):>6} {mean:>11.2f} {low:>7.2f} {high:>7.2f}"
                         + "".join(f" {value:>8.2f}" for value in parts))
    lines += ["", f"'under' holds the endpoints whose flow slack is under {arguments.under:g} ps; parts are means."]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
