#!/usr/bin/env python3
"""Count the DRC windows that sign-off runs checked, by the clips' positions on a grid."""
import argparse
import glob
import math
import os
import sys

import klayout.db as db


def window_cells(folder, pitch_um):
    cells = set()
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit(f"FAIL drc_windows: no window*.gds in {folder}")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        # A clip keeps whole the shapes that cross its edge, and the die's outline; the
        # layer with most shapes (the cells' fins or M1) lies over the window itself
        counts = [(top.shapes(index).size(), index) for index in layout.layer_indexes()]
        if not counts:
            sys.exit(f"FAIL drc_windows: {path} has no shapes")
        box = top.dbbox_per_layer(max(counts)[1])
        if box.width() > 3 * pitch_um or box.height() > 3 * pitch_um:
            sys.exit(f"FAIL drc_windows: {path}: its densest layer spans {box}, no window")
        centre = box.center()
        # The die splits into whole windows of about the pitch (486 of 9.87 um here)
        die = top.dbbox()
        columns = math.ceil(die.width() / pitch_um)
        rows = math.ceil(die.height() / pitch_um)
        cells.add((int((centre.x - die.left) * columns // die.width()),
                   int((centre.y - die.bottom) * rows // die.height())))
    return cells, len(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--pitch", type=float, default=10.0, help="window pitch in um")
    arguments = parser.parse_args()
    union = set()
    for folder in arguments.folders:
        cells, count = window_cells(folder, arguments.pitch)
        new = len(cells - union)
        union |= cells
        print(f"{folder}: {count} clips, {len(cells)} windows, {new} not checked by an earlier folder")
    print(f"windows checked in all: {len(union)}")


if __name__ == "__main__":
    main()
