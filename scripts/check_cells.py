#!/usr/bin/env python3
"""SLVT share, utilization and outline of a placed DEF, against the specification's limits."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_lefs(paths):
    """Size and class of every master."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)(?: (\w+))?", body, re.M)
            if not size or not kind:
                raise ValueError(f"{path}: {macro.group(1)} has no SIZE or CLASS")
            masters[macro.group(1)] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "subclass": kind.group(2) or "",
            }
    return masters


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise ValueError(f"{path} has no rectangular DIEAREA")
    die = [int(value) / scale for value in die.groups()]
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: read {len(components)} of {section.group(1)} components")
    return die, rows, components


def core_area(rows, cell_height):
    """Bounding box of the rows, which the floorplan cut around the macros."""
    if not rows:
        raise ValueError("the DEF has no rows")
    left = min(x for x, y, width in rows)
    right = max(x + width for x, y, width in rows)
    bottom = min(y for x, y, width in rows)
    top = max(y for x, y, width in rows) + cell_height
    return (right - left) * (top - bottom)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro in the DEF")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="SLVT cells, percent of standard cells")
    parser.add_argument("--aspect", type=float, default=2.0, help="outline width over height")
    parser.add_argument("--report", help="also write the table here")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        die, rows, components = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"check_cells: cannot read the design: {error}")

    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        sys.exit(f"check_cells: no LEF for {', '.join(unknown[:5])}")

    # Standard cells are the logic and tie cells. Taps are counted apart, fill and decaps not at all.
    flavours = Counter()
    flavour_area = Counter()
    taps = macros = 0
    tap_area = macro_area = 0.0
    strangers = set()
    for _, master in components:
        info = masters[master]
        if info["class"] == "BLOCK":
            macros += 1
            macro_area += info["area"]
        elif info["subclass"] == "WELLTAP":
            taps += 1
            tap_area += info["area"]
        elif info["subclass"] == "SPACER":
            continue
        else:
            found = CELL_NAME.search(master)
            if not found:
                strangers.add(master)
                continue
            flavours[found.group(1)] += 1
            flavour_area[found.group(1)] += info["area"]
    if strangers:
        sys.exit(f"check_cells: no threshold flavour in the names of {', '.join(sorted(strangers)[:5])}")

    cells = sum(flavours.values())
    cell_area = sum(flavour_area.values())
    if cells == 0:
        sys.exit("check_cells: the DEF holds no standard cell")
    # rows abut, so their pitch is the cell height
    heights = sorted({y for x, y, width in rows})
    if len(heights) > 1:
        cell_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    else:
        cell_height = max(info["height"] for info in masters.values() if info["class"] == "CORE")
    core = core_area(rows, cell_height)
    utilization = 100 * (cell_area + tap_area + macro_area) / core
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    slvt = 100 * flavours["SL"] / cells

    problems = []
    if slvt > args.slvt_max:
        problems.append(f"SLVT cells are {slvt:.1f}% of standard cells, over {args.slvt_max:g}%")
    if abs(aspect - args.aspect) > 0.01 * args.aspect:
        problems.append(f"outline aspect {aspect:.3f} is not {args.aspect:g}:1 with long edges north and south")

    rows_out = []
    for flavour in ("R", "L", "SL"):
        share = 100 * flavours[flavour] / cells
        limit = f"at most {args.slvt_max:g}%" if flavour == "SL" else ""
        rows_out.append((f"{FLAVOURS[flavour]} cells", f"{flavours[flavour]:,} ({share:.1f}%)", limit))
    rows_out += [
        ("standard cells", f"{cells:,}", ""),
        ("SLVT share of cell area", f"{100 * flavour_area['SL'] / cell_area:.1f}%", ""),
        ("taps", f"{taps:,}", ""),
        ("macros", f"{macros:,}", ""),
        ("cell area, taps included", f"{cell_area + tap_area:,.1f} um2", ""),
        ("macro area", f"{macro_area:,.1f} um2", ""),
        ("core area", f"{core:,.1f} um2", ""),
        ("utilization", f"{utilization:.1f}%", ""),
        ("outline", f"{width:.2f} x {height:.2f} um", ""),
        ("aspect", f"{aspect:.3f}", f"{args.aspect:g}:1"),
    ]
    lines = [f"{'item':<26} {'value':>22}  limit", "-" * 62]
    lines += [f"{item:<26} {value:>22}  {limit}".rstrip() for item, value, limit in rows_out]
    lines.append("")
    lines.extend(f"problem: {problem}" for problem in problems)
    lines.append(f"check cells: {'FAIL' if problems else 'PASS'}, SLVT {slvt:.1f}%, utilization {utilization:.1f}%, "
                 f"aspect {aspect:.3f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
