#!/usr/bin/env python3
"""Clock insertion, skew and port-register band of the routed slice at one corner, against the targets."""

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_session import ReportError, add_design_arguments, check_inputs, number, read_raw, run_session  # noqa: E402

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
MODE_CLOCKS = {"func": ["core_clk", "mem_clk", "rxa_clk", "rxb_clk"], "shift": ["scan_clk"]}
CAPTURE_BUS_REGISTERS = 514
BAND_PS = 25.0


class Sinks:
    """Nominal arrivals of one clock's sinks: midway between early and late, which undoes the 5% derates."""

    def __init__(self):
        self.registers = {}
        self.macros = {}
        self.late = {}
        self.groups = {}

    def add(self, kind, group, pin, early, late):
        nominal = (early + late) / 2
        (self.macros if kind == "macro" else self.registers)[pin] = nominal
        self.late[pin] = late
        if group != "-":
            self.groups.setdefault(group, {})[pin] = nominal


def parse(lines, source):
    """{clock: Sinks}, the unclocked register pins, and the session's corner, mode, design and parasitics."""
    corner, mode, design, parasitics = lines[0][1:]
    clocks = {}
    unclocked = []
    for index, words in enumerate(lines[1:-1], start=2):
        where = f"{source}:{index}"
        if words[0] == "clock" and len(words) == 4:
            clocks.setdefault(words[1], Sinks())
        elif words[0] == "sink" and len(words) == 8:
            clock, kind, _edge, group, pin = words[1:6]
            if clock not in clocks or kind not in ("register", "macro"):
                raise ReportError(f"{where}: sink of an unknown clock or kind")
            clocks[clock].add(kind, group, pin, number(words[6], where), number(words[7], where))
        elif words[0] == "unclocked" and len(words) == 2:
            unclocked.append(words[1])
        else:
            raise ReportError(f"{where}: unreadable line '{' '.join(words)}'")
    return {"corner": corner, "mode": mode, "design": design, "parasitics": parasitics,
            "clocks": clocks, "unclocked": unclocked}


def band(sinks, group):
    """Largest distance of a group's registers from the mean of all the clock's registers, and where."""
    mean = statistics.fmean(sinks.registers.values())
    members = sinks.groups.get(group, {})
    if not members:
        return None, None
    pin = max(members, key=lambda name: abs(members[name] - mean))
    return abs(members[pin] - mean), pin


class Judge:
    """Checks in report order. The insertion and skew targets hold at SS, so at FF they are only shown."""

    def __init__(self, corner):
        self.corner = corner
        self.rows = []

    def check(self, text, measured, target, passed, unit=" ps", slow_only=False):
        shown = "none" if measured is None else (f"{measured:.1f}{unit}" if unit else f"{measured}")
        if slow_only and self.corner != "SS":
            self.rows.append((text, shown, target, "SS only"))
        else:
            self.rows.append((text, shown, target, "pass" if passed else "MISS"))

    def at_most(self, text, measured, limit, slow_only=False):
        self.check(text, measured, f"at most {limit:g} ps", measured is not None and measured <= limit,
                   slow_only=slow_only)

    def at_least(self, text, measured, limit, slow_only=False):
        self.check(text, measured, f"at least {limit:g} ps", measured is not None and measured >= limit,
                   slow_only=slow_only)

    def judged(self):
        return [row for row in self.rows if row[3] != "SS only"]

    def misses(self):
        return sum(1 for row in self.judged() if row[3] != "pass")


def judge(sessions, corner):
    """The report's lines and the number of missed checks."""
    judge = Judge(corner)
    table = []
    extremes = []
    for session in sessions:
        mode = session["mode"]
        judge.check(f"registers without a clock, {mode}", len(session["unclocked"]), "none",
                    not session["unclocked"], unit="")
        for pin in session["unclocked"][:5]:
            extremes.append(f"{mode:6} unclocked  {pin}")
        for clock in MODE_CLOCKS.get(mode, sorted(session["clocks"])):
            sinks = session["clocks"].get(clock)
            if sinks is None or not sinks.registers:
                judge.check(f"{clock} found in {mode} with registers", 0, "at least 1", False, unit="")
                continue
            values = sinks.registers.values()
            low, high = min(values), max(values)
            table.append((mode, clock, "registers", len(values), low, statistics.fmean(values), high,
                          high - low, max(sinks.late[pin] for pin in sinks.registers), None))
            if sinks.macros:
                macro_values = sinks.macros.values()
                table.append((mode, clock, "SRAM clock pins", len(macro_values), min(macro_values),
                              statistics.fmean(macro_values), max(macro_values), None,
                              max(sinks.late[pin] for pin in sinks.macros), None))
            earliest = min(sinks.registers, key=sinks.registers.get)
            latest = max(sinks.registers, key=sinks.registers.get)
            extremes.append(f"{mode:6} {clock:9} earliest {low:7.1f} ps  {earliest}")
            extremes.append(f"{mode:6} {clock:9} latest   {high:7.1f} ps  {latest}")
            for group, label in (("capture_bus", "capture-bus registers"), ("out_port", "out_* registers")):
                if group in sinks.groups:
                    distance, pin = band(sinks, group)
                    members = sinks.groups[group].values()
                    table.append((mode, clock, label, len(members), min(members), statistics.fmean(members),
                                  max(members), None, None, distance))
                    extremes.append(f"{mode:6} {clock:9} farthest {distance:7.1f} ps  {pin} ({label})")

            if mode != "func":
                continue
            if clock == "core_clk":
                judge.at_most("core_clk insertion at registers", high, 350, slow_only=True)
                judge.at_most("core_clk insertion at SRAM clock pins",
                              max(sinks.macros.values()) if sinks.macros else None, 350, slow_only=True)
                judge.at_most("core_clk skew at registers", high - low, 80, slow_only=True)
                every = list(values) + list(sinks.macros.values())
                judge.at_most("core_clk skew at registers and SRAM clock pins", max(every) - min(every), 80,
                              slow_only=True)
                judge.at_most("core_clk out_* registers from the mean", band(sinks, "out_port")[0], BAND_PS)
            elif clock == "mem_clk":
                judge.at_least("mem_clk insertion at registers, earliest", low, 260, slow_only=True)
                judge.at_most("mem_clk insertion at registers, latest", high, 340, slow_only=True)
                judge.at_most("mem_clk skew at registers", high - low, 80, slow_only=True)
                found = len(sinks.groups.get("capture_bus", {}))
                judge.check("mem_clk capture-bus registers found", found, f"exactly {CAPTURE_BUS_REGISTERS}",
                            found == CAPTURE_BUS_REGISTERS, unit="")
                judge.at_most("mem_clk capture-bus registers from the mean", band(sinks, "capture_bus")[0], BAND_PS)
            elif clock in ("rxa_clk", "rxb_clk"):
                judge.at_most(f"{clock} insertion at registers", high, 150, slow_only=True)

    def shown(value):
        return "-" if value is None else f"{value:.1f}"

    first = sessions[0]
    lines = [
        f"Clock trees at {corner}: {first['design']}, parasitics {first['parasitics']}",
        "",
        "Arrival runs from the ideal edge at the clock's pin to each sink, midway between the early and late",
        "derated figures. Skew is the latest less the earliest register, and core_clk's is also taken with its SRAM",
        "clock pins. The band is the largest distance of a group's registers from the mean arrival of all",
        "registers of their clock. All times in ps. The insertion and skew targets hold at SS, and the band at SS",
        "and FF.",
        "",
        f"{'mode':6} {'clock':9} {'sinks':22} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>7} "
        f"{'late max':>9} {'band':>6}",
    ]
    for mode, clock, label, count, low, mean, high, skew, late, distance in table:
        lines.append(f"{mode:6} {clock:9} {label:22} {count:6d} {low:8.1f} {mean:8.1f} {high:8.1f} "
                     f"{shown(skew):>7} {shown(late):>9} {shown(distance):>6}")
    lines += ["", f"{'check':48} {'measured':>10}  {'target':16} result"]
    for text, measured, target, result in judge.rows:
        lines.append(f"{text:48} {measured:>10}  {target:16} {result}")
    lines += ["", "extremes", *extremes, ""]
    misses = judge.misses()
    verdict = "PASS" if misses == 0 else "FAIL"
    judged = len(judge.judged())
    lines.append(f"clocks {corner}: {verdict}, {judged - misses} of {judged} checks met")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--sdc", nargs="+", default=[], metavar="MODE=SDC", help="each mode's constraints")
    parser.add_argument("--raw", nargs="+", default=[], metavar="FILE", help="judge these raw files, run nothing")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty of the corner, SRAM views included")
    add_design_arguments(parser)
    arguments = parser.parse_args()

    try:
        if arguments.raw:
            raws = [(path, read_raw(path)) for path in arguments.raw]
        else:
            modes = dict(item.split("=", 1) for item in arguments.sdc)
            if sorted(modes) != sorted(MODE_CLOCKS):
                raise ReportError("give --sdc func=FILE shift=FILE")
            check_inputs(arguments, modes.values(), arguments.liberty)
            raws = []
            for mode in MODE_CLOCKS:
                raw = Path(arguments.work) / f"clocks_{arguments.corner}_{mode}.raw"
                raws.append((raw, run_session(SCRIPT, raw, arguments, arguments.corner, mode, modes[mode],
                                                    arguments.liberty)))
        sessions = [parse(lines, path) for path, lines in raws]
        for session in sessions:
            if session["corner"] != arguments.corner:
                raise ReportError(f"a raw report of {session['corner']} given for {arguments.corner}")
        if sorted(session["mode"] for session in sessions) != sorted(MODE_CLOCKS):
            raise ReportError("the raw reports must cover the modes " + " and ".join(MODE_CLOCKS))
        lines, misses = judge(sessions, arguments.corner)
    except ReportError as error:
        report = Path(arguments.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(f"clocks {arguments.corner}: FAIL, no report: {error}\n")
        print(f"clocks {arguments.corner}: FAIL, no report: {error}", file=sys.stderr)
        return 1

    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
