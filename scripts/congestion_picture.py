#!/usr/bin/env python3
"""Congestion picture of a global route: the die, its macros and every gcell
edge that the router's congestion report lists over its capacity, coloured by
how far over (yellow one track, red four or more)."""

import argparse
import re
import struct
import sys
import zlib

SCALE = 8  # pixels a micron


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    return units, die, section


def macro_boxes(section, units, sizes):
    boxes = []
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \) (\S+)", section):
        master = match.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        boxes.append((x, y, x + width, y + height))
    return boxes


def read_congestion(path):
    text = open(path).read()
    found = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = "
                       r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if "violation type" in text and not found:
        raise SystemExit(f"congestion_picture: cannot read the entries of {path}")
    return [(direction, int(over), *map(float, box)) for direction, over, *box in found]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True, help="congestion report of the global route")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF whose BLOCK macros are drawn, by their SIZE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", open(path).read(), re.S):
            size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+)", body)
            if re.search(r"\n\s*CLASS BLOCK", body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if args.lef and not sizes:
        raise SystemExit("congestion_picture: no BLOCK macro with a SIZE in the LEF files")
    units, die, section = read_def(args.def_file)
    boxes = macro_boxes(section, units, sizes)
    if sizes and not boxes:
        raise SystemExit("congestion_picture: no macro of the given masters in the DEF")
    entries = read_congestion(args.congestion)

    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [bytearray([16, 16, 16] * width) for _ in range(height)]

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * SCALE))
        x1 = min(width, int((box[2] - die[0]) * SCALE) + 1)
        y0 = max(0, int((box[1] - die[1]) * SCALE))
        y1 = min(height, int((box[3] - die[1]) * SCALE) + 1)
        for y in range(y0, y1):
            row = pixels[height - 1 - y]
            row[3 * x0:3 * x1] = bytes(colour) * (x1 - x0)

    for box in boxes:
        fill(box, (70, 90, 120))
    for direction, over, *box in sorted(entries, key=lambda entry: entry[1]):
        level = min(over, 4)
        fill(box, (255, 255 - 60 * level, 0))
    # Die outline
    for x in range(width):
        pixels[0][3 * x:3 * x + 3] = pixels[height - 1][3 * x:3 * x + 3] = b"\xc0\xc0\xc0"
    for row in pixels:
        row[0:3] = row[3 * width - 3:3 * width] = b"\xc0\xc0\xc0"
    write_png(args.out, width, height, pixels)
    horizontal = sum(1 for entry in entries if entry[0] == "Horizontal")
    print(f"congestion_picture: {args.out}, {len(boxes)} macros, {len(entries)} edges over capacity "
          f"({horizontal} horizontal, {len(entries) - horizontal} vertical)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
