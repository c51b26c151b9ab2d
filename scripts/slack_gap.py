#!/usr/bin/env python3
"""Slack of one layout under two extractions, endpoint by endpoint, by path class."""

import argparse
import collections
import statistics
import sys


def read_paths(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["class", "slack_ps"]:
            sys.exit(f"{path}: not a path list of path_classes.tcl")
        rows = {}
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            # An endpoint can end paths of two groups, so its worst path stands for it.
            if row["end"] not in rows or float(row["slack_ps"]) < float(rows[row["end"]]["slack_ps"]):
                rows[row["end"]] = row
    return rows


# Clocked ports of the east edge stand apart from the ports with wide budgets.
EAST_IN = ("port in ho_", "port in corr_")
EAST_OUT = ("port out dmd_", "port out corr_")


def group_of(row):
    name = row["class"]
    if name == "gate enable" and "/" not in row["start"]:
        return "gate enable from a port"
    if name.startswith("inside "):
        return "inside a unit"
    if name.startswith("crossing "):
        return "between units"
    if name in EAST_IN or name in EAST_OUT:
        return name
    if name.startswith("port in "):
        return "port in, other"
    if name.startswith("port out "):
        return "port out, other"
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="path list of the reference extraction")
    parser.add_argument("other", help="path list of the extraction compared with it")
    parser.add_argument("--worst", type=int, default=300, help="endpoints a class, the reference's worst")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    base = read_paths(args.base)
    other = read_paths(args.other)
    missing = [end for end in base if end not in other]
    if missing:
        sys.exit(f"{len(missing)} endpoints of {args.base} are not in {args.other}, first {missing[0]}")

    groups = collections.defaultdict(list)
    for end, row in base.items():
        groups[group_of(row)].append(row)

    print(f"{args.label}: {len(base)} endpoints, the worst {args.worst} a class by the first list")
    print(f"{'class':22} {'count':>5} {'first':>7} {'second':>7} {'median':>7} {'worst':>7}  worst gap at")
    ordered = sorted(groups.items(), key=lambda item: min(float(row["slack_ps"]) for row in item[1]))
    for name, rows in ordered:
        rows = sorted(rows, key=lambda row: float(row["slack_ps"]))[:args.worst]
        gaps = []
        for row in rows:
            gap = float(other[row["end"]]["slack_ps"]) - float(row["slack_ps"])
            gaps.append((gap, row["end"], row["start"]))
        worst = min(gaps)
        first = min(float(row["slack_ps"]) for row in rows)
        second = min(float(other[row["end"]]["slack_ps"]) for row in rows)
        median = statistics.median(gap for gap, _, _ in gaps)
        print(f"{name:22} {len(rows):5d} {first:7.1f} {second:7.1f} {median:7.1f} {worst[0]:7.1f}  {worst[2]} -> {worst[1]}")
    print("first, second: worst slack of those endpoints in each list; median, worst: second minus first, in ps")


if __name__ == "__main__":
    main()
