#!/usr/bin/env python3
"""Windows that the sign-off's DRC draws checked, from the clipped window
layouts that each draw leaves in its drc folder, and the share of the die
that the draws cover together."""

import argparse
import math
import sys
from pathlib import Path

import klayout.db as db


def die_size(def_path):
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()
                       if word.lstrip("-").isdigit()]
            return (numbers[2] - numbers[0]) / dbu, (numbers[3] - numbers[1]) / dbu
    sys.exit(f"FAIL: {def_path} gives no die area")


def windows_of(folder, size, pitch_x, pitch_y):
    found = set()
    layouts = sorted(Path(folder, "drc").glob("window*.gds"))
    if not layouts:
        sys.exit(f"FAIL: {folder}/drc holds no window layouts")
    for path in layouts:
        if not path.with_suffix(".lyrdb").exists():
            sys.exit(f"FAIL: {path} has no report beside it, so the deck did not finish there")
        # The clip keeps whole rails, straps and the die boundary, so the
        # window is the box of the layer with most shapes that fits in it.
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        best = None
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() <= 1.5 * size and box.height() <= 1.5 * size:
                if best is None or region.count() > best[0]:
                    best = (region.count(), box)
        if best is None:
            sys.exit(f"FAIL: no layer of {path} fits in one window")
        column = math.floor(best[1].center().x / pitch_x)
        row = math.floor(best[1].center().y / pitch_y)
        found.add((column, row))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the die")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--share", type=float, default=50.0, help="share of the windows to cover, in %%")
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER of each sign-off run with a drc folder")
    args = parser.parse_args()

    # the die is cut into whole windows of about the window size
    width, height = die_size(args.def_path)
    columns = math.ceil(width / args.window)
    rows = math.ceil(height / args.window)
    total = columns * rows
    union = set()
    for draw in args.draws:
        name, folder = draw.split("=", 1)
        windows = windows_of(folder, args.window, width / columns, height / rows)
        union |= windows
        listed = " ".join(f"{column},{row}" for column, row in sorted(windows))
        print(f"draw {name}: {len(windows)} windows (column,row of {width / columns:.3f} x {height / rows:.3f} um): "
              f"{listed}")
    share = 100.0 * len(union) / total
    print(f"FIGURE drc_windows_covered {len(union)} of {total} ({share:.1f}%)")
    print("PASS" if share >= args.share else "FAIL")
    return 0 if share >= args.share else 1


if __name__ == "__main__":
    sys.exit(main())
