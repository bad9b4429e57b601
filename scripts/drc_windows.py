#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py    Die windows that DRC runs of several seeds drew
# ----------------------------------------------------------------------------
"""Count the die windows that the DRC check of one or more sign-off runs
drew, each run alone and all together.

The sign-off command cuts the die into a grid of windows and names their
count in its note on the drc check. The grid is taken as the factors of
that count whose windows are closest to square. Each run leaves one GDS
clip a window in OUT/drc/window*.gds, which keeps whole the shapes that
cross it on some layers (rails, straps) and may hold a stray cell of a
neighbouring window. Each layer's box in a clip adds the share of each grid
cell that it covers, and the cell with the largest sum is the window. A
window over an SRAM holds few layers, so the centres of the boxes alone
can point at the stray cell.
"""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

# Layer of the die outline, which every clip carries whole
OUTLINE_LAYER = 235


def grid_of(run):
    """Die windows of a run: total, columns and rows, from its report."""
    with open(os.path.join(run, "report.json")) as stream:
        notes = json.load(stream)["checks"]["drc"]["notes"]
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise ValueError(f"{run}: no note on the windows of the drc check")


def window_cell(path, klayout_db, total):
    layout = klayout_db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if layout.get_info(index).layer == OUTLINE_LAYER:
            die = box
        else:
            boxes.append(box)
    if die is None or not boxes:
        raise ValueError(f"{path}: no die outline or no shapes")
    pairs = [(c, total // c) for c in range(1, total + 1) if total % c == 0]
    columns, rows = min(pairs, key=lambda p: abs(math.log((die.width() / p[0]) / (die.height() / p[1]))))
    width, height = die.width() / columns, die.height() / rows
    cover = collections.Counter()
    for box in boxes:
        first_column = max(0, int((box.left - die.left) / width))
        last_column = min(columns - 1, int((box.right - die.left) / width))
        first_row = max(0, int((box.bottom - die.bottom) / height))
        last_row = min(rows - 1, int((box.top - die.bottom) / height))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                left = die.left + column * width
                bottom = die.bottom + row * height
                overlap_x = min(box.right, left + width) - max(box.left, left)
                overlap_y = min(box.top, bottom + height) - max(box.bottom, bottom)
                if overlap_x > 0 and overlap_y > 0:
                    cover[(column, row)] += overlap_x * overlap_y / (width * height)
    return cover.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with a drc check")
    args = parser.parse_args()
    try:
        import klayout.db as klayout_db
    except ImportError as error:
        print(f"WINDOWS FAIL: {error}")
        return 1
    seen = set()
    total = None
    try:
        for run in args.runs:
            drawn, total = grid_of(run)
            clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
            if len(clips) != drawn:
                raise ValueError(f"{run}: {len(clips)} window clips, the report says {drawn}")
            cells = {window_cell(clip, klayout_db, total) for clip in clips}
            if len(cells) != drawn:
                raise ValueError(f"{run}: {drawn} clips fall in {len(cells)} grid cells")
            print(f"{run}: {drawn} of {total} windows, {len(cells - seen)} not drawn by the runs before it")
            seen |= cells
    except (OSError, ValueError, KeyError) as error:
        print(f"WINDOWS FAIL: {error}")
        return 1
    print(f"WINDOWS PASS: {len(seen)} of {total} windows drawn over {len(args.runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
