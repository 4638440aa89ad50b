#!/usr/bin/env python3
"""Picture of a placed or final layout from its DEF: standard cells in grey, the memories dark, and the cells
whose names match --mark in red, on the die outline. Writes a PNG without outside packages."""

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
                cells[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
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
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mark", required=True, help="regular expression of the instance names drawn in red")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    mark = re.compile(args.mark)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    marked = 0
    for layer in ("plain", "marked"):
        for name, (master, x, y, orient) in cells.items():
            if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
                continue
            is_marked = bool(mark.search(name))
            if (layer == "marked") != is_marked:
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
            elif is_marked:
                colour = (220, 30, 30)
                marked += 1
            else:
                colour = (200, 200, 200)
            image[max(y0, 0):max(y1, 0), max(x0, 0):x1] = colour
    write_png(args.out, image)
    print(f"{args.out}: {marked} cells marked of {len(cells)} components")
    if marked == 0:
        raise SystemExit("FAIL: no cell matches --mark")


if __name__ == "__main__":
    main()
