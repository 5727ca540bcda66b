#!/usr/bin/env python3
"""Summary of an eqcheck report: verdict and compare points, proved only where the certificate was accepted."""

import argparse
import json
import sys


def count(value, name, problems):
    if isinstance(value, bool) or not isinstance(value, int) or value < 0:
        problems.append(f"no count of {name} in the report")
        return None
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("summary")
    parser.add_argument("--exit-code", type=int, required=True, help="what eqcheck returned")
    parser.add_argument("--golden", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--listed", type=int, default=20, help="points named in the summary")
    args = parser.parse_args()

    problems = []
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        report = {}
        problems.append(f"report unreadable: {error}")

    verdict = report.get("verdict", "none")
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    designs = report.get("designs") or [{}]
    total = count((designs[0].get("compare_points") or {}).get("collected"), "compare points", problems)
    compared = count(comparison.get("compare_points_compared"), "compared points", problems)
    failing = [item.get("golden", "?") for item in diagnosis.get("failing", [])]
    open_points = [item if isinstance(item, str) else f"{item.get('point', '?')} ({item.get('reason', '?')})"
                   for item in diagnosis.get("open", [])]
    unmatched = [f"{item.get('design', '?')} {item.get('register', '?')} ({item.get('cause', '?')})"
                 for item in diagnosis.get("unmatched", [])]

    # Only an accepted certificate proves anything. A failing run counts the points that differ and
    # those left open, and proves none.
    passed = (verdict == "EQUIVALENT" and args.exit_code == 0 and report.get("exit_code") == 0
              and comparison.get("sat_result") == "UNSAT")
    if passed:
        proved = compared
        failed = count(comparison.get("differences_found"), "differences", problems)
        undecided = total - proved if None not in (total, proved) else None
    else:
        proved = 0
        failed = count(diagnosis.get("failing_found"), "failing points", problems)
        undecided = count(diagnosis.get("undecided"), "undecided points", problems)
        if comparison.get("differences_truncated"):
            problems.append("the list of differences was cut short, so the counts may be low")
    for design in designs:
        points = design.get("compare_points") or {}
        for key in ("open", "broken", "agreed_open"):
            value = count(points.get(key), f"{key} points of the {design.get('role')}", problems)
            if value:
                problems.append(f"{value} {key} points in the {design.get('role')}")
    if passed and (undecided or failed):
        problems.append(f"a pass with {undecided} undecided and {failed} failed points")

    resources = report.get("resources") or {}
    lines = [
        f"golden    {args.golden}",
        f"revised   {args.revised}",
        f"verdict   {verdict} (exit {args.exit_code})",
        f"claim     {report.get('claim') or report.get('why') or 'none'}",
        f"compare points: total {total}, proved {proved}, undecided {undecided}, failed {failed}",
    ]
    if not passed:
        lines.append(f"compared without a certificate: {compared} of {total}")
    lines.append(f"wall {resources.get('wall_s', 0):.0f} s, peak {resources.get('peak_rss_mb', 0)} MB")
    for assumption in report.get("assumes", []):
        lines.append(f"assumes   {assumption}")
    if failing:
        lines.append(f"failed points ({failed}), first {min(len(failing), args.listed)}:")
        lines += [f"  {name}" for name in failing[:args.listed]]
    if open_points:
        lines.append(f"undecided points ({undecided}), first {min(len(open_points), args.listed)}:")
        lines += [f"  {name}" for name in open_points[:args.listed]]
    elif undecided:
        lines.append(f"undecided points ({undecided}): the report names none")
    if unmatched:
        lines.append(f"registers without partner ({len(unmatched)}), first {min(len(unmatched), args.listed)}:")
        lines += [f"  {name}" for name in unmatched[:args.listed]]
    lines += [f"note      {note}" for note in diagnosis.get("notes", [])]
    for problem in problems:
        lines.append(f"problem   {problem}")
    result = "PASS" if passed and not problems else "FAIL"
    lines.append(f"equivalence {result}")
    text = "\n".join(lines) + "\n"
    open(args.summary, "w").write(text)
    print(text, end="")
    sys.exit(0 if result == "PASS" else 1)


if __name__ == "__main__":
    main()
