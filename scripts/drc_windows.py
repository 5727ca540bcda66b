#!/usr/bin/env python3
"""Count the distinct die windows that one or more sign-off DRC runs have checked."""

import argparse
import glob
import json
import math
import re
import sys

import klayout.db as db

# M2 to M9 and V1 to V8. The cut adds the nearest tap cell whole, wherever it lies, and that has only device
# layers and M1, so those are left out.
ROUTING_LAYERS = (20, 21) + tuple(range(25, 95, 5))


def window_places(path, size, margin):
    """The (column, row) squares whose window could have been cut into this file, and the grid's size."""
    # A window's GDS keeps the whole die as its outline (235/0). The die is cut into as many windows across each
    # side as size um needs, and the file holds every shape that touches its window grown by margin um, whole.
    # So the window's square is one that touches every routed shape, grown by the margin. A window under an SRAM
    # holds no via 2 and only the tap's well, which lies outside the macro, so neither of those can place it.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = layout.find_layer(235, 0)
    if outline is None:
        return None
    die = top.dbbox_per_layer(outline)
    columns = math.ceil(die.width() / size - 1e-9)
    rows = math.ceil(die.height() / size - 1e-9)
    width, height = die.width() / columns, die.height() / rows

    left = bottom = -math.inf
    right = top_edge = math.inf
    for layer in ROUTING_LAYERS:
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            left, bottom = max(left, box.left), max(bottom, box.bottom)
            right, top_edge = min(right, box.right), min(top_edge, box.top)
    if left == -math.inf:
        return None

    tolerance = 2 * layout.dbu
    across = [column for column in range(columns)
              if die.left + column * width - margin <= right + tolerance
              and die.left + (column + 1) * width + margin >= left - tolerance]
    up = [row for row in range(rows)
          if die.bottom + row * height - margin <= top_edge + tolerance
          and die.bottom + (row + 1) * height + margin >= bottom - tolerance]
    return [(column, row) for column in across for row in up], (columns, rows)


def macro_cover(def_path, lef_paths, grid):
    """The share of each window that lies under a macro, from the placed macros of a DEF and their LEF sizes."""
    sizes = {}
    for path in lef_paths:
        with open(path) as file:
            for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                  file.read(), re.S | re.M):
                sizes[name] = (float(width), float(height))
    boxes, die = [], None
    with open(def_path) as file:
        for line in file:
            found = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if found:
                die = (int(found.group(1)) / 1000, int(found.group(2)) / 1000)
            found = re.match(r"\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
            if found and found.group(1) in sizes:
                width, height = sizes[found.group(1)]
                if found.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(found.group(2)) / 1000, int(found.group(3)) / 1000
                boxes.append((left, bottom, left + width, bottom + height))
    columns, rows = grid
    width, height = die[0] / columns, die[1] / rows
    cover = {}
    for column in range(columns):
        for row in range(rows):
            x0, y0, x1, y1 = column * width, row * height, (column + 1) * width, (row + 1) * height
            area = sum(max(0, min(x1, b[2]) - max(x0, b[0])) * max(0, min(y1, b[3]) - max(y0, b[1])) for b in boxes)
            cover[(column, row)] = area / (width * height)
    return cover


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="*", help="drc folders of sign-off runs")
    parser.add_argument("--size", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--margin", type=float, default=0.6, help="um by which the cut grows each window")
    parser.add_argument("--json", help="write the grid and each folder's places here")
    parser.add_argument("--places", nargs="+", default=[], help="places written by --json, read after the folders")
    parser.add_argument("--order", action="store_true",
                        help="list the runs after the checked ones in the order that adds the most new places")
    parser.add_argument("--checked", type=int, default=1, help="how many runs, first to last, --order takes as done")
    parser.add_argument("--cover", nargs="+", metavar="FILE",
                        help="a final DEF and the macros' LEFs: how often windows are picked by their share under macros")
    args = parser.parse_args()

    unsure, places_of = set(), {}
    grid = None
    for folder in args.folders:
        paths = sorted(glob.glob(f"{folder}/window*.gds"))
        if not paths:
            sys.exit(f"{folder}: no window layouts")
        places = set()
        for path in paths:
            found = window_places(path, args.size, args.margin)
            if found is None:
                sys.exit(f"{path}: no die outline or no routed shapes to place the window by")
            candidates, grid = found
            if len(candidates) == 1:
                places.add(candidates[0])
            else:
                unsure.add(tuple(candidates))
                print(f"{path}: could be any of " + ", ".join(f"{c},{r}" for c, r in candidates))
        places_of[folder] = sorted(places)
        print(f"{folder}: {len(paths)} windows, {len(places)} placed")

    for name in args.places:
        with open(name) as file:
            saved = json.load(file)
        if grid is not None and tuple(saved["grid"]) != grid:
            sys.exit(f"{name}: grid {saved['grid']} differs from {grid}")
        grid = tuple(saved["grid"])
        for folder, places in saved["places"].items():
            places_of[folder] = sorted(tuple(place) for place in places)
    if grid is None:
        sys.exit("no runs given")

    if args.json:
        with open(args.json, "w") as file:
            json.dump({"generated_by": "scripts/drc_windows.py --json", "grid": grid, "places": places_of}, file)

    runs = list(places_of)
    union = set().union(*(set(places) for places in places_of.values()))
    if args.order:
        checked = set().union(*(set(places_of[run]) for run in runs[:args.checked]))
        left = {run: set(places_of[run]) for run in runs[args.checked:]}
        print(f"checked: {len(checked)} places in {args.checked} runs")
        while left:
            best = max(left, key=lambda run: (len(left[run] - checked), -runs.index(run)))
            new = left.pop(best) - checked
            if not new:
                break
            checked |= new
            print(f"next {best}: {len(new)} new, {len(checked)} in all: " + ", ".join(f"{c},{r}" for c, r in sorted(new)))

    if args.cover:
        cover = macro_cover(args.cover[0], args.cover[1:], grid)
        picks = {place: sum(place in places for places in places_of.values()) for place in cover}
        bands = (("none", lambda share: share == 0), ("under 40%", lambda share: 0 < share < 0.4),
                 ("40 to 70%", lambda share: 0.4 <= share < 0.7), ("70% or more", lambda share: share >= 0.7))
        for label, inside in bands:
            group = [place for place in cover if inside(cover[place])]
            if group:
                rate = sum(picks[place] for place in group) / len(group) / len(places_of)
                print(f"under macros {label}: {len(group)} windows, picked in {100 * rate:.1f}% of the runs")
        for place in sorted(cover, key=lambda place: (-cover[place], place)):
            if cover[place] >= 0.4:
                print(f"window {place[0]},{place[1]}: {100 * cover[place]:.0f}% under macros, "
                      f"picked in {picks[place]} of {len(places_of)} runs")

    columns, rows = grid
    missing = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in union)
    print(f"distinct places over all runs: {len(union)} of {columns * rows} ({columns} x {rows})")
    print("not reached (column, row from the south-west): " + (", ".join(f"{c},{r}" for c, r in missing) or "none"))
    if unsure:
        print(f"{len(unsure)} windows not placed, for want of shapes inside them")


if __name__ == "__main__":
    main()
