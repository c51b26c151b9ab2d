#!/usr/bin/env python3
"""Move the pins of a pin file onto another outline, each at its offset from its edge's middle."""

import argparse
import os
import re
import sys
from decimal import Decimal, ROUND_HALF_UP

EDGES = ("north", "east", "south", "west")
GRID = "grid"
COLUMNS = ("port", "edge", "layer", "x", "y", "width", "height")

# Routing track pitch across each pin layer's edge: M4 pins sit on horizontal
# tracks of the east and west edges, M5 pins on vertical tracks of the north
# and south edges. Each edge's shift is a whole number of pitches, so a pin
# that was on track stays on track.
TRACK_PITCH = {"M4": Decimal("0.048"), "M5": Decimal("0.048")}


def read_settings(path):
    """The few numeric settings of the flow that set the outline."""
    wanted = {"frozen_core_rows", "frozen_core_sites", "row_height", "site_width", "core_margin"}
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+([0-9.]+)\s*$", line)
            if match and match.group(1) in wanted:
                found[match.group(1)] = Decimal(match.group(2))
    missing = sorted(wanted - found.keys())
    if missing:
        raise SystemExit(f"{path}: no setting {', '.join(missing)}")
    return found


def read_pins(path):
    header = []
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                header.append(line.rstrip("\n"))
                continue
            fields = line.split()
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            entry = dict(zip(COLUMNS, fields))
            for key in ("x", "y", "width", "height"):
                entry[key] = Decimal(entry[key])
            if entry["edge"] not in EDGES + (GRID,):
                raise SystemExit(f"{path}:{number}: unknown edge {entry['edge']}")
            entries.append(entry)
    return header, entries


def die_of(entries):
    """The die that a pin file's pins touch: east pins end on its width, north pins on its height."""
    east = {entry["x"] + entry["width"] / 2 for entry in entries if entry["edge"] == "east"}
    north = {entry["y"] + entry["height"] / 2 for entry in entries if entry["edge"] == "north"}
    if len(east) != 1 or len(north) != 1:
        raise SystemExit("pins of one edge do not touch one die edge")
    return east.pop(), north.pop()


def whole_pitches(length, pitch):
    return (length / pitch).quantize(Decimal(1), rounding=ROUND_HALF_UP) * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins", help="pin file of the outline that the pins come from")
    parser.add_argument("out", help="pin file to write")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    if not os.path.isfile(args.pins):
        raise SystemExit(f"missing input: {args.pins}")

    settings = read_settings(args.settings)
    margin = settings["core_margin"]
    core_width = settings["frozen_core_sites"] * settings["site_width"]
    core_height = settings["frozen_core_rows"] * settings["row_height"]
    new_width = core_width + 2 * margin
    new_height = core_height + 2 * margin

    header, entries = read_pins(args.pins)
    old_width, old_height = die_of(entries)
    old_core_height = old_height - 2 * margin

    lines = []
    for entry in entries:
        moved = dict(entry)
        edge = entry["edge"]
        if edge in ("north", "south"):
            pitch = TRACK_PITCH[entry["layer"]]
            moved["x"] = entry["x"] + whole_pitches((new_width - old_width) / 2, pitch)
            if edge == "north":
                moved["y"] = new_height - entry["height"] / 2
        elif edge in ("east", "west"):
            pitch = TRACK_PITCH[entry["layer"]]
            moved["y"] = entry["y"] + whole_pitches((new_height - old_height) / 2, pitch)
            if edge == "east":
                moved["x"] = new_width - entry["width"] / 2
        else:
            # Straps keep their place from the core's west edge, where the
            # power grid's pattern starts, and span the core's height as before.
            moved["y"] = new_height / 2
            moved["height"] = entry["height"] + core_height - old_core_height
        lines.append(moved)

    # A strap pattern that the wider core holds once more is repeated.
    core_east = margin + core_width
    for net in sorted({entry["port"] for entry in entries if entry["edge"] == GRID}):
        straps = sorted((entry for entry in lines if entry["edge"] == GRID and entry["port"] == net), key=lambda e: e["x"])
        if len(straps) < 2:
            raise SystemExit(f"supply {net} has fewer than two straps")
        pitch = straps[1]["x"] - straps[0]["x"]
        last = straps[-1]
        while last["x"] + pitch + last["width"] / 2 <= core_east:
            last = dict(last, x=last["x"] + pitch)
            lines.append(last)
    for entry in lines:
        if entry["edge"] == GRID and entry["x"] + entry["width"] / 2 > core_east:
            raise SystemExit(f"strap of {entry['port']} at x {entry['x']} lies beyond the core")

    with open(args.out, "w") as stream:
        stream.write(f"# Generated by scripts/pin_rule.py (make pin_rule) from {args.pins} and the outline of\n")
        stream.write(f"# {args.settings}: die {new_width:.3f} x {new_height:.3f} um. Not edited by hand.\n")
        stream.write("# Each signal pin keeps its offset from the middle of its edge, rounded to whole\n")
        stream.write("# track pitches, and touches that edge. Straps keep their x and span the core.\n")
        stream.write(f"# {'port':<15}  {'edge':<5}  layer  {'x':<7}  {'y':<7}  width  height\n")
        for entry in lines:
            stream.write(f"{entry['port']:<16} {entry['edge']:<6} {entry['layer']:<6} "
                         f"{entry['x']:<8.3f} {entry['y']:<8.3f} {entry['width']:<6.3f} {entry['height']:.3f}\n")


if __name__ == "__main__":
    sys.exit(main())
