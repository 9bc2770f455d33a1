#!/usr/bin/env python3
"""Picture of a placed DEF with every cell coloured by threshold flavour."""

import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "L": (230, 120, 30),
    "L_physical": (120, 70, 30),
    "R": (40, 110, 230),
    "R_physical": (30, 60, 120),
    "SL": (220, 30, 30),
    "macro": (150, 150, 150),
}


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    inside = False
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise SystemExit(f"{path}: no DIEAREA")
    die = [int(value) / units for value in match.groups()]
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                cells.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                              match.group(5)))
    return die, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    (x0, y0, x1, y1), cells = read_def(args.def_path)
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    pixels = [bytearray(b"\x10\x10\x10" * width) for _ in range(height)]
    counts = {}
    for master, x, y, orient in sorted(cells, key=lambda cell: cell[0] in sizes and sizes[cell[0]][1] < 5):
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            kind = "macro"
        else:
            kind = match.group(1)
            if re.match(r"(FILLER|TAPCELL|DECAP)", master) and kind != "SL":
                kind += "_physical"
        counts[kind] = counts.get(kind, 0) + 1
        colour = bytes(COLOURS[kind])
        left = int((x - x0) * args.scale)
        right = max(left + 1, int((x + cell_width - x0) * args.scale))
        top = height - 1 - int((y + cell_height - y0) * args.scale)
        bottom = height - 1 - int((y - y0) * args.scale)
        for row in range(max(top, 0), min(bottom, height)):
            pixels[row][3 * left:3 * min(right, width)] = colour * (min(right, width) - left)
    write_png(args.out, width, height, pixels)
    print(" ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
