#!/usr/bin/env python3
"""Hold slack of the flow's routed timing against sign-off's, endpoint by endpoint."""

import argparse
import json
import math
import re
import statistics
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "FF": "fast"}
CLASSES = {
    "sram": "SRAM inputs",
    "cap_in": "cap_in stage-1 D",
    "scan": "scan inputs (SI)",
    "data": "other D pins",
    "port": "output ports",
    "other": "other pins",
}
PERCENTILES = [0.1, 1, 50, 99, 99.9]

FLOW_END = re.compile(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
FLOW_HEADER = [
    re.compile(r"^min_delay/hold group \S+$"),
    re.compile(r"^\s+Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
]


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_flow(folder, mode, corner):
    """Worst hold slack of each endpoint over the clock groups of one mode and corner, in ps."""
    files = sorted(folder.glob(f"{mode}.{CORNERS[corner]}.*.hold.ends"))
    if not files:
        raise InputError(f"{folder}: no {mode}.{CORNERS[corner]}.*.hold.ends")
    ends = {}
    for path in files:
        counted = 0
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or any(header.match(line) for header in FLOW_HEADER):
                continue
            found = FLOW_END.match(line)
            if not found:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            pin, cell, slack = plain(found[1]), found[2], float(found[5])
            counted += 1
            if pin not in ends or slack < ends[pin][0]:
                ends[pin] = (slack, cell)
        if not counted:
            raise InputError(f"{path}: no endpoint")
    return ends


def read_signoff(folder, mode, corner):
    """Worst min-delay slack of each endpoint from sign-off's timing session, in ps, with its check role."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    ends = {}
    worst = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "worst" and len(fields) > 1 and fields[1] == "min":
            try:
                worst = float(fields[2]) * 1000
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line: {line[:100]}")
        elif fields[0] == "slack" and len(fields) > 1 and fields[1] == "min":
            try:
                _, _, role, port, slack, pin, _ = fields
                slack = float(slack) * 1000
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line[:100]}")
            pin = plain(pin)
            if pin not in ends or slack < ends[pin][0]:
                ends[pin] = (slack, role, port == "1")
    if not ended:
        raise InputError(f"{path}: incomplete, no end line")
    if not ends or worst is None:
        raise InputError(f"{path}: no hold slacks")
    lowest = min(slack for slack, _, _ in ends.values())
    if abs(lowest - worst) > 0.001:
        raise InputError(f"{path}: worst endpoint {lowest:.3f} ps differs from the session's worst {worst:.3f} ps")
    return ends


def signoff_figures(folder):
    """Worst hold slack of each mode and corner as report.json gives it (hold and output hold), in ps."""
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    report = json.loads(path.read_text())
    figures = {}
    for check in report.get("checks", {}).values():
        for item in check.get("items", []):
            found = re.fullmatch(r"(?:output_)?hold/(\w+)/(\w+)", item.get("name", ""))
            if not found:
                continue
            value = re.match(r"(-?[0-9.e+-]+) ns", item.get("text", ""))
            if not value:
                raise InputError(f"{path}: item {item['name']}: unparsed text: {item.get('text', '')[:80]}")
            key = (found[1], found[2])
            figures[key] = min(figures.get(key, math.inf), float(value[1]) * 1000)
    return figures


def classify(pin, cell):
    instance, _, name = pin.rpartition("/")
    if not instance:
        return "port"
    if instance.endswith(".u_macro") or cell.startswith("fake"):
        return "sram"
    if name == "SI":
        return "scan"
    if name == "D" and instance.startswith("u_capture_bus.stage1_"):
        return "cap_in"
    if name == "D":
        return "data"
    return "other"


def percentile(ordered, share):
    position = (len(ordered) - 1) * share / 100
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    ordered = sorted(values)
    if not ordered:
        return None
    return {
        "count": len(ordered),
        "mean": statistics.fmean(ordered),
        "std": statistics.stdev(ordered) if len(ordered) > 1 else 0.0,
        "min": ordered[0],
        "max": ordered[-1],
        **{f"p{share:g}": percentile(ordered, share) for share in PERCENTILES},
    }


def spread_row(label, figures):
    if figures is None:
        return f"{label:<16} {0:>6}  (none)"
    cells = [figures["mean"], figures["std"], *[figures[f"p{share:g}"] for share in PERCENTILES],
             figures["min"], figures["max"]]
    return f"{label:<16} {figures['count']:>6} " + " ".join(f"{value:>7.2f}" for value in cells)


def spread_header(first):
    names = ["mean", "std", *[f"p{share:g}" for share in PERCENTILES], "min", "max"]
    return f"{first:<16} {'ends':>6} " + " ".join(f"{name:>7}" for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, type=Path, help="folder of the flow's MODE.CORNER.CLOCK.hold.ends")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder of a slack run on the same layout")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["FF", "SS"], choices=sorted(CORNERS))
    parser.add_argument("--under", type=float, default=30.0, help="flow slack below which a repair may touch a pin, ps")
    parser.add_argument("--allowance", type=float, default=0.0, help="added to the measured difference, ps")
    parser.add_argument("--spread-allowance", type=float, default=0.0,
                        help="further allowance in standard deviations of the differences under --under")
    parser.add_argument("--margin", type=float, help="the flow's hold margin, ps; fails if the derived one is larger")
    parser.add_argument("--max-unpaired", type=int, default=0,
                        help="endpoints allowed on one side only, per mode and corner")
    parser.add_argument("--pairs", type=Path, help="write every pair as TSV")
    parser.add_argument("--report", type=Path, help="write the report here as well")
    arguments = parser.parse_args()

    lines = []
    say = lines.append
    try:
        figures = signoff_figures(arguments.signoff)
        pairs = {}
        for mode in arguments.modes:
            for corner in arguments.corners:
                flow = read_flow(arguments.flow, mode, corner)
                signoff = read_signoff(arguments.signoff, mode, corner)
                both = sorted(set(flow) & set(signoff))
                if not both:
                    raise InputError(f"{mode} {corner}: no endpoint in both")
                if (mode, corner) not in figures:
                    raise InputError(f"{arguments.signoff}/report.json: no hold item for {mode} {corner}")
                lowest = min(slack for slack, _, _ in signoff.values())
                if abs(lowest - figures[mode, corner]) > 0.01:
                    raise InputError(f"{mode} {corner}: worst endpoint {lowest:.3f} ps, report.json"
                                     f" {figures[mode, corner]:.3f} ps")
                pairs[mode, corner] = {
                    "flow": flow, "signoff": signoff, "both": both,
                    "flow_only": sorted(set(flow) - set(signoff)),
                    "signoff_only": sorted(set(signoff) - set(flow)),
                }
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"hold correlation: FAIL, {error}", file=sys.stderr)
        return 1

    under = arguments.under
    say(f"Hold slack, flow ({arguments.flow}) against sign-off ({arguments.signoff}), ps")
    say("Difference is flow minus sign-off; positive where sign-off is the more pessimistic.")
    say("")

    # pairing
    say("Endpoints")
    say(f"{'mode corner':<16} {'flow':>7} {'sign-off':>9} {'paired':>7} {'flow only':>10} {'sign-off only':>14}"
        f" {'worst flow':>11} {'worst sign-off':>15} {'report.json':>12}")
    mismatched = []
    for (mode, corner), pair in pairs.items():
        worst_flow = min(slack for slack, _ in pair["flow"].values())
        worst_signoff = min(slack for slack, _, _ in pair["signoff"].values())
        reported = f"{figures[mode, corner]:.2f}"
        say(f"{mode + ' ' + corner:<16} {len(pair['flow']):>7} {len(pair['signoff']):>9} {len(pair['both']):>7}"
            f" {len(pair['flow_only']):>10} {len(pair['signoff_only']):>14} {worst_flow:>11.2f} {worst_signoff:>15.2f}"
            f" {reported:>12}")
        if pair["flow_only"] or pair["signoff_only"]:
            mismatched.append((mode, corner, pair))
    for mode, corner, pair in mismatched:
        for side in ("flow_only", "signoff_only"):
            if not pair[side]:
                continue
            source = pair["flow"] if side == "flow_only" else pair["signoff"]
            counts = {}
            for pin in pair[side]:
                cell = source[pin][1] if side == "flow_only" else ""
                name = CLASSES[classify(pin, cell)]
                counts[name] = counts.get(name, 0) + 1
            listing = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
            worst = min(pair[side], key=lambda pin: source[pin][0])
            say(f"  {mode} {corner} {side.replace('_', ' ')}: {listing}; worst {source[worst][0]:.2f} ({worst})")
    say("")

    # distributions
    differences = {}
    for key, pair in pairs.items():
        rows = []
        for pin in pair["both"]:
            flow_slack, cell = pair["flow"][pin]
            signoff_slack, role, _ = pair["signoff"][pin]
            rows.append((pin, classify(pin, cell), role, flow_slack, signoff_slack, flow_slack - signoff_slack))
        differences[key] = rows
    for title, keep in (("every paired endpoint", lambda row: True),
                        (f"endpoints with flow slack under {under:g} ps", lambda row: row[3] < under)):
        say(f"Flow minus sign-off, {title}")
        say(spread_header("mode corner"))
        for (mode, corner), rows in differences.items():
            say(spread_row(f"{mode} {corner}", spread([row[5] for row in rows if keep(row)])))
        say("")

    # classes
    say(f"Flow minus sign-off by class of endpoint (all; and under {under:g} ps: count, mean, max)")
    say(f"{'mode corner':<12} {'class':<18} {'ends':>6} {'mean':>7} {'std':>6} {'min':>7} {'max':>7}"
        f" {'under':>6} {'mean':>7} {'max':>7}")
    for (mode, corner), rows in differences.items():
        for name, label in CLASSES.items():
            chosen = [row[5] for row in rows if row[1] == name]
            if not chosen:
                continue
            every = spread(chosen)
            small = spread([row[5] for row in rows if row[1] == name and row[3] < under])
            tail = f" {0:>6} {'-':>7} {'-':>7}" if small is None else \
                f" {small['count']:>6} {small['mean']:>7.2f} {small['max']:>7.2f}"
            say(f"{mode + ' ' + corner:<12} {label:<18} {every['count']:>6} {every['mean']:>7.2f} {every['std']:>6.2f}"
                f" {every['min']:>7.2f} {every['max']:>7.2f}" + tail)
    say("")

    # binding corner
    say("Binding corner: endpoints timed at both corners, and which gives less hold slack")
    say(f"{'mode':<8} {'timer':<9} {'both':>7} {'FF less':>8} {'SS less':>8} {'equal':>6}"
        f" {'worst FF':>9} {'worst SS':>9}")
    for mode in arguments.modes:
        if (mode, "FF") not in pairs or (mode, "SS") not in pairs:
            continue
        for timer in ("flow", "signoff"):
            fast, slow = pairs[mode, "FF"][timer], pairs[mode, "SS"][timer]
            common = set(fast) & set(slow)
            less_fast = sum(1 for pin in common if fast[pin][0] < slow[pin][0])
            less_slow = sum(1 for pin in common if slow[pin][0] < fast[pin][0])
            say(f"{mode:<8} {timer.replace('signoff', 'sign-off'):<9} {len(common):>7} {less_fast:>8} {less_slow:>8}"
                f" {len(common) - less_fast - less_slow:>6} {min(value[0] for value in fast.values()):>9.2f}"
                f" {min(value[0] for value in slow.values()):>9.2f}")
    say("")

    # margin
    # An endpoint that the repair leaves at a flow slack of M keeps M - difference at sign-off, so the margin
    # must cover the largest difference among the endpoints that a repair would touch.
    say(f"Largest flow minus sign-off among endpoints under {under:g} ps")
    largest = None
    deviation = 0.0
    for (mode, corner), rows in differences.items():
        small = [row for row in rows if row[3] < under]
        if not small:
            say(f"  {mode} {corner}: no endpoint under {under:g} ps")
            continue
        row = max(small, key=lambda row: row[5])
        say(f"  {mode} {corner}: {row[5]:+.2f} at {row[0]} ({CLASSES[row[1]]}, flow {row[3]:.2f},"
            f" sign-off {row[4]:.2f})")
        if largest is None or row[5] > largest[5]:
            largest = row
        if len(small) > 1:
            deviation = max(deviation, statistics.stdev(row[5] for row in small))
    failures = []
    if largest is None:
        failures.append(f"no endpoint under {under:g} ps, so no margin follows")
    else:
        measured = max(largest[5], 0.0)
        spread_part = arguments.spread_allowance * deviation
        margin = math.ceil(measured + arguments.allowance + spread_part)
        say(f"  margin: {measured:.2f} + {arguments.allowance:g} + {arguments.spread_allowance:g} x {deviation:.2f}"
            f" (standard deviation), rounded up: {margin} ps")
        if arguments.margin is not None:
            verdict = "covers" if margin <= arguments.margin else "does not cover"
            say(f"  the flow's margin of {arguments.margin:g} ps {verdict} it")
            if margin > arguments.margin:
                failures.append(f"derived margin {margin} ps over the flow's {arguments.margin:g} ps")
    say("")

    unpaired = {key: len(pair["flow_only"]) + len(pair["signoff_only"]) for key, pair in pairs.items()}
    for (mode, corner), count in unpaired.items():
        if count > arguments.max_unpaired:
            failures.append(f"{mode} {corner}: {count} unpaired endpoints, at most {arguments.max_unpaired} allowed")
    paired = sum(len(pair["both"]) for pair in pairs.values())
    if failures:
        say("hold correlation: FAIL, " + "; ".join(failures))
    else:
        say(f"hold correlation: PASS, {paired} pairs in {len(pairs)} mode and corner sets, margin {margin} ps")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    if arguments.pairs:
        arguments.pairs.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.pairs, "w") as output:
            output.write("mode\tcorner\tpin\tclass\trole\tflow_ps\tsignoff_ps\tdifference_ps\n")
            for (mode, corner), rows in differences.items():
                for pin, name, role, flow_slack, signoff_slack, difference in rows:
                    output.write(f"{mode}\t{corner}\t{pin}\t{name}\t{role}\t{flow_slack:.2f}\t{signoff_slack:.3f}"
                                 f"\t{difference:.3f}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
