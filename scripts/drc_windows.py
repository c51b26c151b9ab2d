"""Which windows of the die's grid a DRC run of sign-off cut, from the window files it left.

Each window file holds the layout of one window. The grid cell that holds most of its vias gives
its column and row. With --box, the
windows that a box of the die touches are also listed, with whether any run drew them.
"""

import argparse
import glob
import os
import sys

import klayout.db as db

# GDS layers of a window's shapes: the cut layers V1 to V3, whose shapes are small, and then M1 to
# M4, whose shapes come whole where they touch the window and may run far past it.
CUT_LAYERS = [(21, 0), (25, 0), (35, 0)]
METAL_LAYERS = [(19, 0), (20, 0), (30, 0), (40, 0)]


def cell_scores(path, columns, rows):
    """Area of the window's vias, or of its metal where it has no via, in each grid cell it touches."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    for layers in (CUT_LAYERS, METAL_LAYERS):
        shapes = db.Region()
        for layer, datatype in layers:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                shapes += db.Region(top.begin_shapes_rec(index))
        if not shapes.is_empty():
            break
    if shapes.is_empty():
        sys.exit(f"drc_windows: no shapes to place {path}")
    shapes.merge()
    extent = shapes.bbox().to_dtype(layout.dbu)
    width = die.width() / columns
    height = die.height() / rows
    scores = {}
    for column in range(max(0, int((extent.left - die.left) // width)),
                        min(columns, int((extent.right - die.left) // width) + 1)):
        for row in range(max(0, int((extent.bottom - die.bottom) // height)),
                         min(rows, int((extent.top - die.bottom) // height) + 1)):
            cell = db.DBox(die.left + column * width, die.bottom + row * height,
                           die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            area = (shapes & db.Region(cell.to_itype(layout.dbu))).area()
            if area > 0:
                scores[(column, row)] = area
    return scores, die


def place_windows(paths, columns, rows):
    """One grid cell for each window file of a run. Each window also holds a thin margin of its
    neighbours, so a window over a memory, with few shapes of its own, can hold more of a
    neighbour's. The files with the clearest majority take their cells first, and a later file
    takes its best cell that is still free."""
    scored = []
    die = None
    for path in paths:
        scores, die = cell_scores(path, columns, rows)
        total = sum(scores.values())
        best = max(scores.values())
        scored.append((best / total, path, scores))
    taken = {}
    for _, path, scores in sorted(scored, reverse=True):
        for cell, _ in sorted(scores.items(), key=lambda item: -item[1]):
            if cell not in taken:
                taken[cell] = path
                break
        else:
            sys.exit(f"drc_windows: no free grid cell for {path}")
    return set(taken), die


def memory_boxes(def_path, lef_paths):
    """The memories' outlines in nanometres, from the DEF's placed blocks and the LEF sizes."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    region = db.Region()
    with open(def_path) as stream:
        units = 1000
        for line in stream:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            if words[:1] == ["-"] and len(words) > 2 and words[2] in sizes:
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        at = words.index(key)
                        x = int(words[at + 2]) / units
                        y = int(words[at + 3]) / units
                        orient = words[at + 5]
                        w, h = sizes[words[2]]
                        if orient in ("E", "W", "FE", "FW"):
                            w, h = h, w
                        region.insert(db.DBox(x, y, x + w, y + h).to_itype(0.001))
    if region.is_empty():
        sys.exit(f"drc_windows: no memory of the LEF files placed in {def_path}")
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="+", help="output folders of sign-off DRC runs")
    parser.add_argument("--columns", type=int, default=24)
    parser.add_argument("--rows", type=int, default=16)
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="an area of the die in um whose windows are reported")
    parser.add_argument("--def", dest="def_path", help="the layout, to count the windows not drawn that lie at "
                        "least half on a memory (with --lef)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the memories' sizes")
    args = parser.parse_args()

    drawn = set()
    die = None
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"drc_windows: no window files in {run}/drc")
        cells, die = place_windows(paths, args.columns, args.rows)
        new = cells - drawn
        drawn |= cells
        print(f"{run}: {len(paths)} files, {len(cells)} windows, {len(new)} new, {len(drawn)} so far")

    total = args.columns * args.rows
    print(f"windows drawn: {len(drawn)} of {total}")
    if args.def_path:
        memories = memory_boxes(args.def_path, args.lef)
        width = die.width() / args.columns
        height = die.height() / args.rows
        on_memory = 0
        for column in range(args.columns):
            for row in range(args.rows):
                if (column, row) in drawn:
                    continue
                cell = db.DBox(die.left + column * width, die.bottom + row * height,
                               die.left + (column + 1) * width, die.bottom + (row + 1) * height)
                covered = (memories & db.Region(cell.to_itype(0.001))).area() * 1e-6
                if covered >= 0.5 * cell.area():
                    on_memory += 1
        print(f"windows not drawn: {total - len(drawn)}, of them at least half on a memory: {on_memory}")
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
