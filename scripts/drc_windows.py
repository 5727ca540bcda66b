#!/usr/bin/env python3
"""Count the distinct die windows that one or more sign-off DRC runs have checked."""

import argparse
import glob
import sys

import klayout.db as db


def window_index(path, pitch):
    # A window's GDS keeps the whole die as its outline, so its place comes from the shapes on
    # the active layer (25/0), or the well layer (1/0) where a window holds no device.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer, datatype in ((25, 0), (1, 0)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            return int(box.center().x // pitch), int(box.center().y // pitch)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--pitch", type=float, default=10.0, help="window pitch in um")
    args = parser.parse_args()

    union = set()
    for folder in args.folders:
        paths = sorted(glob.glob(f"{folder}/window*.gds"))
        if not paths:
            sys.exit(f"{folder}: no window layouts")
        places = set()
        for path in paths:
            place = window_index(path, args.pitch)
            if place is None:
                sys.exit(f"{path}: no shapes to place the window by")
            places.add(place)
        union |= places
        print(f"{folder}: {len(paths)} windows, {len(places)} distinct places")

    # Two windows that share a grid cell count once, so the total is a lower bound.
    print(f"distinct places over all runs: at least {len(union)}")


if __name__ == "__main__":
    main()
