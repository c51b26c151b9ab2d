#!/usr/bin/env python3
"""Compare the signal pins and supply straps of a built abstract with the pin file."""

import argparse
import sys

from pin_file import EDGES, GRID, READ_ERRORS, AbstractError, database_units, microns, read_abstract


def read_pin_file(path):
    pins = {}
    straps = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if len(words) != 7 or words[1] not in EDGES + (GRID,) or words[0] in pins:
                    raise ValueError
                entry = tuple(words[1:3]) + tuple(database_units(word) for word in words[3:])
                if words[1] == GRID:
                    straps.setdefault(words[0], []).append(entry)
                else:
                    pins[words[0]] = entry
            except (ValueError, ArithmeticError):
                raise AbstractError(f"{path}:{number}: cannot read {line.strip()}")
    if not pins or not straps:
        raise AbstractError(f"{path}: no pins or no supply straps")
    return pins, {name: sorted(entries) for name, entries in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", nargs="?", default="build/flow/views/bsync.lef")
    parser.add_argument("--pins", default="flow/pins.txt")
    args = parser.parse_args()

    try:
        built, built_straps = read_abstract(args.abstract)
        listed, listed_straps = read_pin_file(args.pins)
    except READ_ERRORS as error:
        print(f"unparsed input: {error}")
        print("PIN CHECK FAIL")
        return 1

    differences = [f"{port}: in {args.pins}, not in the abstract" for port in sorted(listed.keys() - built.keys())]
    differences += [f"{port}: in the abstract, not in {args.pins}" for port in sorted(built.keys() - listed.keys())]
    fields = ("edge", "layer", "x", "y", "width", "height")
    for port in sorted(listed.keys() & built.keys()):
        for field, built_value, listed_value in zip(fields, built[port], listed[port]):
            if built_value != listed_value:
                if isinstance(built_value, int):
                    built_value, listed_value = microns(built_value), microns(listed_value)
                differences.append(f"{port}: {field} {built_value} in the abstract, {listed_value} in {args.pins}")

    for supply in sorted(listed_straps.keys() | built_straps.keys()):
        built_shapes = set(built_straps.get(supply, []))
        listed_shapes = set(listed_straps.get(supply, []))
        for where, shapes in ((f"in {args.pins}, not in the abstract", listed_shapes - built_shapes),
                              (f"in the abstract, not in {args.pins}", built_shapes - listed_shapes)):
            for _, layer, x, y, width, height in sorted(shapes):
                size = " ".join(microns(value) for value in (x, y, width, height))
                differences.append(f"{supply}: {layer} strap at {size} {where}")

    for difference in differences:
        print(difference)
    strap_count = sum(len(shapes) for shapes in listed_straps.values())
    print(f"pins: {len(listed)} and {strap_count} straps in {args.pins}, {len(built)} in {args.abstract}; "
          f"differences: {len(differences)}")
    print(f"PIN CHECK {'FAIL' if differences else 'PASS'}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
