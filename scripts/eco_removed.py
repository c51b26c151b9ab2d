#!/usr/bin/env python3
"""Writes the ECO sign-off's list of removed cells from the ECO stage's report."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="eco_removed.txt of the ECO stage")
    parser.add_argument("out", help="the TOML file that signoff/bsync_eco.toml includes")
    args = parser.parse_args()

    with open(args.report) as stream:
        names = sorted({line.strip() for line in stream if line.strip()})
    if not names:
        sys.exit(f"{args.report} lists no removed cell")
    # Names are written as the DEF spells them, escapes included, in TOML's literal strings.
    # Brackets would read as a pattern's character class.
    for name in names:
        if "'" in name or "[" in name or "*" in name or "?" in name:
            sys.exit(f"cell name that the list cannot hold: {name}")

    with open(args.out, "w") as stream:
        stream.write("# Cells of the base that the ECO removed with the old next-state cones.\n")
        stream.write("# Written by scripts/eco_removed.py (make eco_except) from the ECO stage's\n")
        stream.write("# report; do not edit by hand.\n")
        stream.write("[frozen]\n")
        stream.write("except = [\n")
        for name in names:
            stream.write(f"  '{name}',\n")
        stream.write("]\n")
    print(f"{len(names)} removed cells written to {args.out}")


if __name__ == "__main__":
    main()
