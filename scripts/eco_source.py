#!/usr/bin/env python3
"""Points the ECO's patched copy of the sources at itself and writes its design description."""

import argparse
import json
import os
import re
import sys

INCLUDE = re.compile(r'(`include\s+")([^"]+)(")')


def point_includes(source):
    """Includes name files from the project's root, which the simulators would find in the checkout."""
    for folder, _, names in os.walk(source):
        for name in names:
            if not name.endswith((".sv", ".svh", ".v", ".vh")):
                continue
            path = os.path.join(folder, name)
            with open(path) as stream:
                text = stream.read()

            def moved(found):
                target = os.path.join(source, found.group(2))
                return found.group(1) + (target if os.path.isfile(target) else found.group(2)) + found.group(3)

            pointed = INCLUDE.sub(moved, text)
            if pointed != text:
                with open(path, "w") as stream:
                    stream.write(pointed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder of the patched copy, with its own design.json")
    parser.add_argument("out")
    args = parser.parse_args()

    point_includes(args.source)
    with open(os.path.join(args.source, "design.json")) as stream:
        design = json.load(stream)

    # RTL, testbench and model come from the copy, constraints and documents from the checkout.
    def patched(path):
        moved = os.path.join(args.source, path)
        if not os.path.isfile(moved):
            sys.exit(f"not in the patched copy: {path}")
        return moved

    design["files"] = [patched(path) for path in design["files"]]
    design["inc"] = [os.path.join(args.source, path) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    bench["inc"] = [os.path.join(args.source, path) for path in bench.get("inc") or []]
    bench["data"] = [patched(path) for path in bench.get("data") or []]
    design["model"] = patched(design["model"])

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
