#!/usr/bin/env python3
"""List the grid positions of the DRC windows that a sign-off run checked.

Reads the window GDS files of a sign-off run's drc folder, places each on the
die's grid of windows by the median of its shapes' centres, and prints one
"column row" line a window, sorted. With --union FILE it also prints how many
windows the run and the list in FILE cover between them.

Usage: drc_windows.py DRC_DIR [--cols 53 --rows 43 --width 527.04 --height 423.36] [--union LIST]
Exits 1 if a window file cannot be read or holds no shapes.
"""
import argparse
import glob
import os
import statistics
import sys

import klayout.db as db


def window_position(path, cols, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        it = top.begin_shapes_rec(layer)
        while not it.at_end():
            box = it.shape().bbox().transformed(it.trans())
            xs.append(box.center().x * layout.dbu)
            ys.append(box.center().y * layout.dbu)
            it.next()
    if not xs:
        raise ValueError(f"{path}: no shapes")
    col = int(statistics.median(xs) / (width / cols))
    row = int(statistics.median(ys) / (height / rows))
    return min(max(col, 0), cols - 1), min(max(row, 0), rows - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_dir")
    parser.add_argument("--cols", type=int, default=53)
    parser.add_argument("--rows", type=int, default=43)
    parser.add_argument("--width", type=float, default=527.04)
    parser.add_argument("--height", type=float, default=423.36)
    parser.add_argument("--union")
    args = parser.parse_args()
    files = sorted(glob.glob(os.path.join(args.drc_dir, "window*.gds")))
    if not files:
        print(f"drc_windows: no window GDS in {args.drc_dir}", file=sys.stderr)
        return 1
    positions = set()
    for path in files:
        try:
            positions.add(window_position(path, args.cols, args.rows, args.width, args.height))
        except Exception as error:  # an unreadable window is a failure, not a skip
            print(f"drc_windows: {error}", file=sys.stderr)
            return 1
    for col, row in sorted(positions):
        print(col, row)
    print(f"# {len(files)} window files, {len(positions)} distinct positions of {args.cols * args.rows}",
          file=sys.stderr)
    if args.union:
        other = set()
        with open(args.union) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    col, row = line.split()
                    other.add((int(col), int(row)))
        print(f"# shared with {args.union}: {len(positions & other)}, together: {len(positions | other)}",
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
