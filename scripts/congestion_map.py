#!/usr/bin/env python3
"""Draws the router's congestion report over a placed DEF as a PNG: macros grey, gcells by overflow."""
import argparse
import re
import struct
import sys
import zlib


def read_def(path, lef_sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master in lef_sizes:
            w, h = lef_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h))
    return die, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, w, h in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(w), float(h))
    return sizes


def read_report(path):
    cells = {}
    current = None
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            current = int(found.group(1))
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if box and current is not None:
            key = tuple(float(v) for v in box.groups())
            cells[key] = cells.get(key, 0) + current
            current = None
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file, read_lef_sizes(args.lef))
    cells = read_report(args.report)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([24, 24, 40] * width * height)

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * args.scale))
        x1 = min(width, int((box[2] - die[0]) * args.scale) + 1)
        y0 = max(0, int((box[1] - die[1]) * args.scale))
        y1 = min(height, int((box[3] - die[1]) * args.scale) + 1)
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            for x in range(x0, x1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for box in macros:
        fill(box, (110, 110, 110))
    worst = max(cells.values(), default=1)
    for box, overflow in cells.items():
        share = min(1.0, overflow / max(worst, 1))
        fill(box, (255, int(220 * (1 - share)), 0))
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {len(cells)} congested gcells, worst overflow {worst if cells else 0}")


if __name__ == "__main__":
    sys.exit(main())
