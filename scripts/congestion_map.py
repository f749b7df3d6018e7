#!/usr/bin/env python3
# =============================================================================
# congestion_map.py : global-route demand against track capacity, as a PNG
# =============================================================================

"""Draws a level's global-route demand against an estimate of its capacity.

Usage: congestion_map.py GUIDES DEF PNG

Each bin of 2 um is red where horizontal demand (M2, M4, M6) exceeds 75% of
the tracks, green where vertical demand (M3, M5, M7) does, and yellow where
both do. Partitions are blue: below M7 they have no capacity for the top.
"""

import re
import struct
import sys
import zlib

BIN = 2.0
ADJUST = 0.75
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
STRAP_SHARE = 0.85


def read_partitions(def_path, lefs):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(1)) / units, int(die.group(2)) / units
    boxes = []
    for master, x, y in re.findall(r"- u_\w+ (zsc_lane|zsc_eq) \+ FIXED \( (\d+) (\d+) \)", text):
        size_x, size_y = lefs[master]
        boxes.append((int(x) / units, int(y) / units, size_x, size_y))
    return width, height, boxes


def macro_sizes(def_path):
    sizes = {}
    folder = def_path.rsplit("/", 2)[0]
    for master in ("zsc_lane", "zsc_eq"):
        lef = open(f"{folder}/{master}/{master}.lef").read()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
        sizes[master] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    guide_path, def_path, png_path = sys.argv[1:4]
    width, height, boxes = read_partitions(def_path, macro_sizes(def_path))
    columns, rows = int(width / BIN) + 1, int(height / BIN) + 1
    demand = {layer: [[0.0] * columns for _ in range(rows)] for layer in PITCH}

    for line in open(guide_path):
        fields = line.split()
        if len(fields) != 5 or fields[4] not in PITCH:
            continue
        x0, y0, x1, y1 = (int(value) / 1000 for value in fields[:4])
        layer = fields[4]
        i0, i1 = int(x0 / BIN), min(columns - 1, int(x1 / BIN))
        j0, j1 = int(y0 / BIN), min(rows - 1, int(y1 / BIN))
        share = 1.0 / ((j1 - j0 + 1) if layer in HORIZONTAL else (i1 - i0 + 1))
        for j in range(j0, j1 + 1):
            for i in range(i0, i1 + 1):
                demand[layer][j][i] += share

    def inside(x, y):
        return any(bx <= x <= bx + sx and by <= y <= by + sy for bx, by, sx, sy in boxes)

    def usage(layers, i, j, blocked):
        capacity = 0.0
        for layer in layers:
            tracks = BIN / PITCH[layer] * ADJUST
            if layer == "M7":
                capacity += tracks * STRAP_SHARE
            elif not blocked:
                capacity += tracks
        used = sum(demand[layer][j][i] for layer in layers)
        if capacity == 0:
            return 9.0 if used > 0 else 0.0
        return used / capacity

    def level(value):
        return 0 if value <= 0.5 else int(min(255, 80 + 175 * (value - 0.5) / 0.7))

    over = {"horizontal": 0, "vertical": 0}
    raw = bytearray()
    for j in range(rows - 1, -1, -1):
        line = bytearray()
        for i in range(columns):
            x, y = (i + 0.5) * BIN, (j + 0.5) * BIN
            blocked = inside(x, y)
            across = usage(HORIZONTAL, i, j, blocked)
            along = usage(VERTICAL, i, j, blocked)
            over["horizontal"] += across > 1
            over["vertical"] += along > 1
            line += bytes((level(across), level(along), 60 if blocked else 0)) * 2
        raw += (b"\x00" + bytes(line)) * 2

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns * 2, rows * 2, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))
    print(f"congestion: {columns} x {rows} bins of {BIN} um, over capacity: "
          f"{over['horizontal']} horizontal, {over['vertical']} vertical")


if __name__ == "__main__":
    main()
