"""Mask layers on which two GDS files of one block differ.

Wires and vias are compared first, and where they differ, every shape of the
layer over that area decides. Every other cell (standard cells, fill, macros)
is also compared as a placed instance, since a cell that stays in its place
keeps its own shapes.
"""

import argparse
import collections
import re
import sys

import klayout.db as db

LAYER_MAP = re.compile(r"'([A-Z0-9]+) : (\d+)/(\d+)'")


def mask_layers(lyt_path):
    with open(lyt_path) as stream:
        text = stream.read()
    layers = [(name, int(layer), int(datatype)) for name, layer, datatype in LAYER_MAP.findall(text)]
    layers = [entry for entry in layers if re.fullmatch(r"M\d|V\d", entry[0])]
    if not layers:
        sys.exit(f"mask_diff: no metal or via layers in {lyt_path}")
    return layers


class Block:
    def __init__(self, path, top_name, via_cells):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            sys.exit(f"mask_diff: no cell {top_name} in {path}")
        self.via_cells = re.compile(via_cells)
        self.placed = collections.Counter()
        self.wiring_cells = [self.top.cell_index()]
        for instance in self.top.each_inst():
            cell = self.layout.cell(instance.cell_index)
            if not self.via_cells.search(cell.name):
                self.placed[(cell.name, str(instance.cplx_trans), instance.size())] += 1
        for cell in self.layout.each_cell():
            if self.via_cells.search(cell.name):
                self.wiring_cells.append(cell.cell_index())

    def wiring(self, layer, datatype):
        """Wires and vias alone, which is quick to flatten."""
        index = self.layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        shapes = self.top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(self.wiring_cells)
        return db.Region(shapes).merged()

    def mask(self, layer, datatype, box):
        """Every shape of the layer over a box, from cells too."""
        index = self.layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return (db.Region(self.top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)).merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="layer technology with the kit's layer map")
    parser.add_argument("--via-cells", default=r"^VIA_", help="cells that the DEF reader made for vias")
    parser.add_argument("--allowed", nargs="*", help="the only layers that may change; any other change fails")
    parser.add_argument("--out", help="table of the layers")
    args = parser.parse_args()

    before = Block(args.before, args.top, args.via_cells)
    after = Block(args.after, args.top, args.via_cells)
    dbu = before.layout.dbu

    lines = []
    changed = []
    for name, layer, datatype in mask_layers(args.lyt):
        old = before.wiring(layer, datatype)
        new = after.wiring(layer, datatype)
        # Where the wiring differs, the whole mask decides, since a via's landing
        # can lie inside a cell's own pin.
        if not (old ^ new).is_empty():
            box = (old ^ new).bbox().enlarged(1000, 1000)
            old = before.mask(layer, datatype, box)
            new = after.mask(layer, datatype, box)
        added = new - old
        removed = old - new
        if added.is_empty() and removed.is_empty():
            lines.append(f"{name}\t{layer}/{datatype}\tsame\t0\t0\t0.0000\t-")
            continue
        changed.append(name)
        area = (added.area() + removed.area()) * dbu * dbu
        box = (added + removed).bbox()
        where = f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}"
        lines.append(f"{name}\t{layer}/{datatype}\tchanged\t{added.count()}\t{removed.count()}\t{area:.4f}\t{where}")

    cells_added = sum((after.placed - before.placed).values())
    cells_removed = sum((before.placed - after.placed).values())
    lines.append(f"cells\t-\t{'same' if cells_added + cells_removed == 0 else 'changed'}\t{cells_added}\t{cells_removed}\t-\t-")
    summary = f"MASKS CHANGED {len(changed)}: {' '.join(changed) if changed else 'none'}"
    if cells_added + cells_removed:
        summary += f" (and {cells_added} placed cells added, {cells_removed} removed)"

    header = "layer\tgds\tstatus\tshapes_added\tshapes_removed\tarea_um2\tbox_um"
    print(header)
    print("\n".join(lines))
    print(summary)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(header + "\n" + "\n".join(lines) + "\n" + summary + "\n")

    if args.allowed is not None:
        unknown = sorted(set(args.allowed) - {name for name, _, _ in mask_layers(args.lyt)})
        if unknown:
            sys.exit(f"MASK CHECK FAIL: no such layer {' '.join(unknown)}")
        others = [name for name in changed if name not in args.allowed]
        if others or cells_added + cells_removed:
            print(f"MASK CHECK FAIL: changed outside {' '.join(args.allowed)}: {' '.join(others) or 'none'}, "
                  f"placed cells added {cells_added}, removed {cells_removed}")
            return 1
        print(f"MASK CHECK PASS: changes only on {' '.join(args.allowed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
