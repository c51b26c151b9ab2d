#!/usr/bin/env python3
"""Table of failing endpoints by class from the path lists of path_classes.tcl."""

import argparse
import collections
import statistics
import sys


def read_paths(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["class", "slack_ps"]:
            sys.exit(f"{path}: not a path list")
        rows = []
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            rows.append(dict(zip(header, fields)))
    return rows


def path_type(name):
    if name.startswith("inside "):
        return "inside a unit"
    if name.startswith("crossing "):
        return "between units"
    return name


def summary(label, rows, worst, by_type):
    classes = collections.defaultdict(list)
    for row in rows:
        name = path_type(row["class"]) if by_type else row["class"]
        classes[name].append(row)
    lines = [f"{label}: {len(rows)} endpoints", ""]
    lines.append(f"{'class':34} {'count':>5} {'worst':>7} {'depth':>9} {'cell':>5} {'wire':>5} {'skew':>13}")
    ordered = sorted(classes.items(), key=lambda item: min(float(row["slack_ps"]) for row in item[1]))
    for name, members in ordered:
        slacks = [float(row["slack_ps"]) for row in members]
        depths = [int(row["depth"]) for row in members]
        cells = sum(float(row["cell_ps"]) for row in members)
        wires = sum(float(row["wire_ps"]) for row in members)
        skews = [float(row["skew_ps"]) for row in members if row["skew_ps"]]
        share = cells / (cells + wires) if cells + wires > 0 else 0.0
        depth = f"{statistics.median(depths):.0f}/{max(depths)}"
        skew = f"{min(skews):.0f} to {max(skews):.0f}" if skews else "-"
        lines.append(f"{name:34} {len(members):5d} {min(slacks):7.1f} {depth:>9} {share:5.0%} {1 - share:5.0%} {skew:>13}")
    lines.append("")
    lines.append("depth: median/most cells between the registers; cell and wire: shares of the data delay;")
    lines.append("skew: capture minus launch clock arrival, in ps")
    for name, members in ordered:
        lines.append("")
        lines.append(f"{name}, worst {min(worst, len(members))}:")
        for row in sorted(members, key=lambda row: float(row["slack_ps"]))[:worst]:
            lines.append(f"  {float(row['slack_ps']):7.1f}  {row['start']} -> {row['end']}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="LABEL=FILE path lists")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--by-type", action="store_true",
                        help="one class for all paths inside units and one for all between units")
    args = parser.parse_args()
    parts = []
    for item in args.lists:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: LABEL=FILE expected")
        parts.append(summary(label, read_paths(path), args.worst, args.by_type))
    print("\n\n".join(parts))


if __name__ == "__main__":
    main()
