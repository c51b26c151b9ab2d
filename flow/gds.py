"""GDS of the final layout: the DEF's wiring with the standard cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def read_def(def_path, lyt_path, lef_paths):
    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    # The LEF files are named in full, because the technology's own paths
    # count from the DEF's folder and a miss there only warns.
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_paths
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cell libraries")
    parser.add_argument("--black-boxes", default="^$", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.lyt, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_path}")

    # Cells from the LEF carry only pins and outlines. They are emptied and
    # filled again from the libraries' GDS, cell by cell under the same name.
    # The via cells that the DEF reader made stay as they are.
    emptied = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        emptied.append(cell.name)
    for path in args.cells:
        layout.read(path)

    black_boxes = re.compile(args.black_boxes)
    missing = []
    for name in emptied:
        cell = layout.cell(name)
        if cell.is_empty() and not black_boxes.search(name):
            missing.append(name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, first {sorted(missing)[:10]}")

    # Only the design's own tree is written, without the rest of the libraries.
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(args.top)
    out_top.copy_tree(top)
    for cell in out.each_cell():
        if cell.is_top() and cell.name != args.top:
            sys.exit(f"gds: stray top cell {cell.name}")
    out.write(args.out)
    print(f"gds: {args.out}, {out.cells()} cells, {len([c for c in emptied if layout.cell(c).is_empty()])} black boxes")


if __name__ == "__main__":
    main()
