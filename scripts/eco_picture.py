#!/usr/bin/env python3
"""Picture of an ECO layout: the release's cells in grey, the memories dark, the cells that the ECO added in
red, on the die outline. Writes a PNG without outside packages."""

import argparse
import re
import struct
import zlib

import numpy


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+).*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, float(x) / units, float(y) / units, orient)
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the release")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    _, start = read_def(args.start)
    die, final = read_def(args.final)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    added = 0
    for layer in ("release", "added"):
        for name, (master, x, y, orient) in final.items():
            if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
                continue
            is_added = name not in start
            if (layer == "added") != is_added:
                continue
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            x0 = int((x - die[0]) * args.scale)
            y1 = height - int((y - die[1]) * args.scale)
            x1 = max(x0 + 1, int((x + w - die[0]) * args.scale))
            y0 = min(y1 - 1, height - int((y + h - die[1]) * args.scale))
            if master.startswith("fakeram"):
                colour = (90, 90, 110)
            elif is_added:
                colour = (220, 30, 30)
                added += 1
            else:
                colour = (200, 200, 200)
            image[max(y0, 0):max(y1, 0), max(x0, 0):x1] = colour
    write_png(args.out, image)
    print(f"{args.out}: {added} added cells marked of {len(final)} components")


if __name__ == "__main__":
    main()
