#!/usr/bin/env python3
"""Per-lane data-to-clock arrival at the receive capture flops, at SS and FF, against the lane budget."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_session import ReportError, add_design_arguments, check_inputs, number, read_raw, run_session  # noqa: E402

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
BANDS = {"rxa_clk": "rxa", "rxb_clk": "rxb"}
LANES = [f"data[{index}]" for index in range(8)] + ["frame"]
EDGES = {"^": "rise", "v": "fall"}
WINDOW_PS = 50.0
SPREAD_PS = 40.0


def parse(lines, source):
    """The session's corner, design and parasitics, each capture flop's figures, and other endpoints."""
    corner, mode, design, parasitics = lines[0][1:]
    flops = []
    others = []
    for index, words in enumerate(lines[1:-1], start=2):
        where = f"{source}:{index}"
        if words[0] == "clock" and len(words) == 4 and words[1] in BANDS:
            continue
        if words[0] == "lane" and len(words) == 11 and words[1] in BANDS and words[3] in EDGES:
            clock, lane, edge, pin = words[1:5]
            values = [number(text, where) for text in words[5:]]
            # midway between early and late: the figure without the 5% derates
            rise = (values[0] + values[1]) / 2
            fall = (values[2] + values[3]) / 2
            clock_arrival = (values[4] + values[5]) / 2
            flops.append({
                "band": BANDS[clock], "lane": lane, "edge": EDGES[edge], "pin": pin,
                "data_early": min(rise, fall), "data_late": max(rise, fall), "clock": clock_arrival,
            })
        elif words[0] == "other" and len(words) == 3:
            others.append((words[1], words[2]))
        else:
            raise ReportError(f"{where}: unreadable line '{' '.join(words)}'")
    return {"corner": corner, "mode": mode, "design": design, "parasitics": parasitics,
            "flops": flops, "others": others}


def judge(session):
    """The corner's table and the list of misses."""
    corner = session["corner"]
    misses = []
    by_lane = {}
    for flop in session["flops"]:
        by_lane.setdefault((flop["band"], flop["lane"]), []).append(flop)

    lines = [
        f"{corner}: {session['design']}, parasitics {session['parasitics']}",
        "",
        f"{'lane':13} {'edge':5} {'data':>13} {'clock':>7} {'difference':>15} {'centre':>7}  {'result':6} flop",
    ]
    centres = {}
    for band in BANDS.values():
        for name in LANES:
            lane = f"{band}_{name}"
            flops = by_lane.get((band, lane), [])
            for edge in EDGES.values():
                found = [flop for flop in flops if flop["edge"] == edge]
                if len(found) != 1:
                    misses.append(f"{corner} {lane}: {len(found)} {edge}-edge capture flops, expected 1")
                    lines.append(f"{lane:13} {edge:5} {'':>13} {'':>7} {'':>15} {'':>7}  MISS   "
                                 f"{len(found)} capture flops")
                    continue
                flop = found[0]
                early = flop["data_early"] - flop["clock"]
                late = flop["data_late"] - flop["clock"]
                centre = (early + late) / 2
                centres.setdefault((band, edge), []).append((centre, lane))
                inside = -WINDOW_PS <= early and late <= WINDOW_PS
                if not inside:
                    misses.append(f"{corner} {lane} {edge}: difference {early:.1f} to {late:.1f} ps, "
                                  f"outside +/-{WINDOW_PS:g} ps")
                data = f"{flop['data_early']:.1f}..{flop['data_late']:.1f}"
                difference = f"{early:.1f}..{late:.1f}"
                lines.append(f"{lane:13} {edge:5} {data:>13} {flop['clock']:7.1f} {difference:>15} {centre:7.1f}  "
                             f"{'pass' if inside else 'MISS':6} {flop['pin']}")

    lines.append("")
    for band in BANDS.values():
        for edge in EDGES.values():
            values = centres.get((band, edge), [])
            if len(values) != len(LANES):
                misses.append(f"{corner} {band} {edge}: spread over {len(values)} of {len(LANES)} lanes")
                lines.append(f"{band} {edge}-edge spread: only {len(values)} of {len(LANES)} lanes measured: MISS")
                continue
            low, high = min(values), max(values)
            spread = high[0] - low[0]
            passed = spread < SPREAD_PS
            if not passed:
                misses.append(f"{corner} {band} {edge}: spread {spread:.1f} ps, not under {SPREAD_PS:g} ps")
            lines.append(f"{band} {edge}-edge spread of the centres: {spread:.1f} ps ({low[1]} to {high[1]}), "
                         f"under {SPREAD_PS:g} ps: {'pass' if passed else 'MISS'}")
    for lane, pin in session["others"]:
        lines.append(f"note: {lane} also reaches {pin}")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints")
    parser.add_argument("--liberty-ss", nargs="+", default=[], help="Liberty at SS, SRAM views included")
    parser.add_argument("--liberty-ff", nargs="+", default=[], help="Liberty at FF, SRAM views included")
    parser.add_argument("--raw", nargs="+", default=[], metavar="FILE", help="judge these raw files, run nothing")
    parser.add_argument("--report", required=True)
    add_design_arguments(parser)
    arguments = parser.parse_args()
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)

    try:
        if arguments.raw:
            raws = [(path, read_raw(path)) for path in arguments.raw]
        else:
            raws = []
            for corner in arguments.corners:
                liberty = {"SS": arguments.liberty_ss, "FF": arguments.liberty_ff}.get(corner)
                if liberty is None:
                    raise ReportError(f"unknown corner {corner}")
                check_inputs(arguments, [arguments.sdc], liberty)
                raw = Path(arguments.work) / f"lanes_{corner}.raw"
                raws.append((raw, run_session(SCRIPT, raw, arguments, corner, "func", arguments.sdc, liberty)))
        sessions = [parse(lines, path) for path, lines in raws]
        corners = [session["corner"] for session in sessions]
        if sorted(corners) != sorted(arguments.corners):
            raise ReportError(f"the raw reports cover {' '.join(corners) or 'nothing'}, "
                              f"expected {' '.join(arguments.corners)}")
    except ReportError as error:
        report.write_text(f"lanes: FAIL, no report: {error}\n")
        print(f"lanes: FAIL, no report: {error}", file=sys.stderr)
        return 1

    lines = [
        "Receive lanes: data-to-clock arrival at the capture flops",
        "",
        "Each lane's data is timed from its pin to the D pin of the rising-edge and the falling-edge capture flop,",
        "and the forwarded clock from its pin to that flop's clock pin, on the edge that the flop captures. Times",
        "are in ps, midway between the early and late derated figures. The data column gives the earlier and later",
        "of the rising and falling transitions, and the difference is data less clock, which must stay within",
        f"+/-{WINDOW_PS:g} ps. The spread is taken over the centres of a band's nine lanes on each edge and must",
        f"stay under {SPREAD_PS:g} ps.",
    ]
    misses = []
    for session in sessions:
        table, missed = judge(session)
        lines += ["", *table]
        misses += missed
    lines.append("")
    lines += [f"miss: {text}" for text in misses]
    lines.append(f"lanes {' '.join(arguments.corners)}: {'PASS' if not misses else 'FAIL'}, "
                 f"{len(misses)} misses")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
