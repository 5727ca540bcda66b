#!/usr/bin/env python3
"""Count the distinct die windows that one or more sign-off DRC runs have checked."""

import argparse
import glob
import math
import sys

import klayout.db as db


def window_index(path, size):
    # A window's GDS keeps the whole die as its outline (235/0), and the die is cut into windows of about
    # size um, as many across each side as that size needs. The window's place comes from the shapes on the
    # active layer (25/0), or the well layer (1/0) where a window holds no device.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = layout.find_layer(235, 0)
    if outline is None:
        return None
    die = top.dbbox_per_layer(outline)
    columns = math.ceil(die.width() / size - 1e-9)
    rows = math.ceil(die.height() / size - 1e-9)
    for layer, datatype in ((25, 0), (1, 0)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            column = int((box.center().x - die.left) // (die.width() / columns))
            row = int((box.center().y - die.bottom) // (die.height() / rows))
            return column, row, columns, rows
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--size", type=float, default=10.0, help="nominal window size in um")
    args = parser.parse_args()

    union = set()
    grid = None
    for folder in args.folders:
        paths = sorted(glob.glob(f"{folder}/window*.gds"))
        if not paths:
            sys.exit(f"{folder}: no window layouts")
        places = set()
        for path in paths:
            place = window_index(path, args.size)
            if place is None:
                sys.exit(f"{path}: no die outline or no shapes to place the window by")
            places.add(place[:2])
            grid = place[2:]
        union |= places
        print(f"{folder}: {len(paths)} windows, {len(places)} distinct places")

    columns, rows = grid
    missing = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in union)
    print(f"distinct places over all runs: {len(union)} of {columns * rows} ({columns} x {rows})")
    print("not reached (column, row from the south-west): " + (", ".join(f"{c},{r}" for c, r in missing) or "none"))


if __name__ == "__main__":
    main()
