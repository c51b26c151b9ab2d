#!/usr/bin/env python3
"""Draw a placed DEF as a PNG, with each unit's cells in its own colour."""

import argparse
import re
import struct
import zlib

# unit colours, by instance name prefix
UNITS = [
    ("ingress and wipe-off", ("u_ingress/", "u_wipeoff/"), (230, 159, 0)),
    ("replicas and correlators", ("u_replica/", "u_corr/"), (86, 180, 233)),
    ("capture", ("u_packer/", "u_capture_"), (0, 158, 115)),
    ("lag search", ("u_search/", "u_lag_"), (213, 94, 0)),
    ("filter", ("u_filter/", "u_track/"), (204, 121, 167)),
    ("sequencer", ("u_seq/", "u_predict_"), (0, 114, 178)),
    ("egress", ("u_egress/", "u_corr_out/"), (240, 228, 66)),
    ("configuration", ("u_ring/", "u_bridge/", "u_regs/"), (150, 150, 150)),
]
OTHER = (90, 90, 90)
MACRO_EDGE = (255, 255, 255)
BACKGROUND = (20, 20, 20)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as stream:
        text = stream.read()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units_match:
        units = float(units_match.group(1))
    die_match = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    die = tuple(float(v) / units for v in die_match.groups())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = pattern.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, components


def colour_of(name):
    for _, prefixes, colour in UNITS:
        if name.startswith(prefixes):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, height - 1 - int((y1 - die[1]) * scale))
        bottom = min(height, max(top + 1, height - 1 - int((y0 - die[1]) * scale)))
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if w > 5 and h > 5:
            macros.append((name, x, y, w, h))
            continue
        fill(x, y, x + w, y + h, colour_of(name))

    # memories: filled in their unit's colour, darker, with a white edge
    for name, x, y, w, h in macros:
        base = colour_of(name)
        fill(x, y, x + w, y + h, tuple(c // 2 for c in base))
        edge = 1.0 / scale
        fill(x, y, x + w, y + edge, MACRO_EDGE)
        fill(x, y + h - edge, x + w, y + h, MACRO_EDGE)
        fill(x, y, x + edge, y + h, MACRO_EDGE)
        fill(x + w - edge, y, x + w, y + h, MACRO_EDGE)

    write_png(args.png_file, width, height, pixels)
    for label, prefixes, colour in UNITS:
        print(f"{label}: rgb{colour} ({', '.join(prefixes)})")


if __name__ == "__main__":
    main()
