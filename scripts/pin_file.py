#!/usr/bin/env python3
"""Write the pin file of the floorplan stage from a LEF abstract."""

import argparse
import os
import sys
from decimal import Decimal

EDGES = ("north", "east", "south", "west")
# the edge field of a supply strap, which the power grid draws
GRID = "grid"
UNITS = 1000
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END"}


class AbstractError(Exception):
    pass


# what reading an abstract or a pin file can raise
READ_ERRORS = (OSError, ValueError, AbstractError)


def database_units(text):
    value = Decimal(text) * UNITS
    if value != value.to_integral_value():
        raise ValueError(f"{text} is off the {UNITS} per um grid")
    return int(value)


def microns(value):
    return f"{Decimal(value) / UNITS:.3f}"


def read_abstract(path):
    """Edge, layer, centre and shape of each signal pin, and the straps of each supply, in database units."""
    pins = {}
    supplies = {}
    die = origin = units = None
    name = use = layer = None
    shapes = []
    in_obstruction = ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            try:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if in_obstruction:
                    in_obstruction = words != ["END"]
                elif name is None:
                    if words[0] == "DATABASE":
                        units = int(words[2])
                    elif words[0] == "SIZE":
                        die = (database_units(words[1]), database_units(words[3]))
                    elif words[0] == "ORIGIN":
                        origin = (database_units(words[1]), database_units(words[2]))
                    elif words[0] == "OBS":
                        in_obstruction = True
                    elif words == ["END", "LIBRARY"]:
                        ended = True
                    elif words[0] == "PIN":
                        if words[1] in pins:
                            raise ValueError
                        name, use, layer, shapes = words[1], "SIGNAL", None, []
                elif words[0] not in PIN_STATEMENTS:
                    raise ValueError
                elif words[0] == "USE":
                    use = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or len(words) != 6 or words[5] != ";":
                        raise ValueError
                    shapes.append((layer, [database_units(word) for word in words[1:5]]))
                elif words == ["END", name]:
                    if use in ("POWER", "GROUND"):
                        supplies[name] = shapes
                    else:
                        pins[name] = shapes
                    name = None
            except (ValueError, IndexError, ArithmeticError):
                raise AbstractError(f"{path}:{number}: cannot read {line.strip()}")

    if not ended or units != UNITS or die is None or origin not in (None, (0, 0)):
        raise AbstractError(f"{path}: expected {UNITS} units per um, a SIZE, origin 0 0 and END LIBRARY")
    if not pins:
        raise AbstractError(f"{path}: no signal pins")
    width, height = die
    placed = {}
    for name, shapes in pins.items():
        if len(shapes) != 1:
            raise AbstractError(f"{path}: pin {name} has {len(shapes)} shapes, not one")
        layer, (x0, y0, x1, y1) = shapes[0]
        touched = [edge for edge, on_edge in zip(EDGES, (y1 == height, x1 == width, y0 == 0, x0 == 0)) if on_edge]
        if len(touched) != 1 or x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            raise AbstractError(f"{path}: pin {name} is not on one die edge")
        if (x0 + x1) % 2 or (y0 + y1) % 2:
            raise AbstractError(f"{path}: the centre of pin {name} is off the database grid")
        placed[name] = (touched[0], layer, (x0 + x1) // 2, (y0 + y1) // 2, x1 - x0, y1 - y0)
    straps = {}
    for name, shapes in supplies.items():
        if not shapes:
            raise AbstractError(f"{path}: supply {name} has no shape")
        straps[name] = sorted((GRID, layer, (x0 + x1) // 2, (y0 + y1) // 2, x1 - x0, y1 - y0)
                              for layer, (x0, y0, x1, y1) in shapes)
    return placed, straps


def along_edge(item):
    name, (edge, layer, x, y, width, height) = item
    return EDGES.index(edge), x if edge in ("north", "south") else y, name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("out")
    parser.add_argument("--source", required=True, help="the abstract's release and commit, for the header")
    args = parser.parse_args()

    try:
        pins, straps = read_abstract(args.abstract)
    except READ_ERRORS as error:
        raise SystemExit(f"pin file not written: {error}")

    rows = [("# port", "edge", "layer", "x", "y", "width", "height")]
    for name, (edge, layer, x, y, width, height) in sorted(pins.items(), key=along_edge):
        rows.append((name, edge, layer) + tuple(microns(value) for value in (x, y, width, height)))
    for name in sorted(straps):
        for edge, layer, x, y, width, height in straps[name]:
            rows.append((name, edge, layer) + tuple(microns(value) for value in (x, y, width, height)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]

    # The file is written beside its target and moved in, so a failed run
    # leaves the committed one as it was.
    with open(args.out + ".new", "w") as stream:
        stream.write(f"# Generated by scripts/pin_file.py (make pin_file) from {args.source}.\n")
        stream.write("# Not edited by hand. Centre x, y and shape width, height in um, each signal pin\n")
        stream.write(f"# touching its edge of the die. Lines of edge {GRID} are the supply straps, which the\n")
        stream.write("# power grid draws and the pin check holds.\n")
        for row in rows:
            stream.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"pin file: {len(pins)} pins and {sum(len(shapes) for shapes in straps.values())} supply straps in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
