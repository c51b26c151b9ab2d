"""Which windows of the die's grid a DRC run of sign-off cut, from the window files it left.

Each window file holds the layout clipped to one window. Its extent on a cut layer (V2 first,
then the other cut and metal layers) gives its column and row in the grid. With --box, the
windows that a box of the die touches are also listed, with whether any run drew them.
"""

import argparse
import glob
import os
import sys

import klayout.db as db

# GDS layers tried in turn for a window's extent: V2, V1, V3, M2, M3, M1
EXTENT_LAYERS = [(25, 0), (21, 0), (35, 0), (20, 0), (30, 0), (19, 0)]


def window_cell(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    for layer, datatype in EXTENT_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        column = min(columns - 1, int((x - die.left) / die.width() * columns))
        row = min(rows - 1, int((y - die.bottom) / die.height() * rows))
        return column, row, die
    sys.exit(f"drc_windows: no shapes to place {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="+", help="output folders of sign-off DRC runs")
    parser.add_argument("--columns", type=int, default=24)
    parser.add_argument("--rows", type=int, default=16)
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="an area of the die in um whose windows are reported")
    args = parser.parse_args()

    drawn = set()
    die = None
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"drc_windows: no window files in {run}/drc")
        cells = set()
        for path in paths:
            column, row, die = window_cell(path, args.columns, args.rows)
            cells.add((column, row))
        new = cells - drawn
        drawn |= cells
        print(f"{run}: {len(paths)} files, {len(cells)} windows, {len(new)} new, {len(drawn)} so far")

    total = args.columns * args.rows
    print(f"windows drawn: {len(drawn)} of {total}")
    if args.box:
        x0, y0, x1, y1 = args.box
        width = die.width() / args.columns
        height = die.height() / args.rows
        touched = [(column, row)
                   for column in range(int((x0 - die.left) // width), int((x1 - die.left) // width) + 1)
                   for row in range(int((y0 - die.bottom) // height), int((y1 - die.bottom) // height) + 1)]
        hit = [cell for cell in touched if cell in drawn]
        print(f"box {x0} {y0} {x1} {y1}: {len(touched)} windows, {len(hit)} drawn")
        for column, row in touched:
            print(f"  column {column} row {row}: {'drawn' if (column, row) in drawn else 'not drawn'}")


if __name__ == "__main__":
    main()
