#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import re
import struct
import sys
import zlib

import numpy

SCALE = 3


def read_sizes(lef_paths):
    """Width and height (um) of every macro in the LEF files."""
    sizes = {}
    name = None
    for path in lef_paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes, gcell):
    """Die size, macro boxes (um) and the share of each gcell that standard cells cover."""
    units = 1000
    die = None
    macros = []
    cells = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            match = re.search(r"^\s*- \S+ (\S+) .*?(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                if match.group(1).startswith("RM_"):
                    macros.append((x, y, x + width, y + height))
                elif not match.group(1).startswith(("sg13g2_fill", "sg13g2_decap")):
                    cells.append((x, y, width * height))
    if die is None:
        sys.exit(f"congestion map: no DIEAREA in {path}")
    if not cells:
        sys.exit(f"congestion map: no placed cells in {path}")
    # Average over bins of four by four gcells, as a cell's area is counted where its origin lies
    bins = numpy.zeros((int(die[1] / gcell / 4) + 1, int(die[0] / gcell / 4) + 1))
    for x, y, area in cells:
        bins[int(y / gcell / 4), int(x / gcell / 4)] += area / (4 * gcell) ** 2
    density = numpy.kron(bins, numpy.ones((4, 4)))[:int(die[1] / gcell) + 1, :int(die[0] / gcell) + 1]
    return die, macros, density


def read_overflow(path):
    """Gcells (um) where the router's demand exceeds the adjusted capacity."""
    boxes = []
    with open(path) as stream:
        for line in stream:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def colour(ratio):
    """Black through blue, green and yellow to red as the cells fill a gcell."""
    stops = [(0.0, (0, 0, 0)), (0.25, (0, 0, 160)), (0.5, (0, 160, 0)), (0.75, (230, 220, 0)), (1.0, (230, 0, 0))]
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the placed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--congestion", required=True, help="the router's congestion report")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout and the congested gcells
    die, macros, density = read_def(args.def_path, read_sizes(args.lef), args.gcell)
    overflow = read_overflow(args.congestion)
    print(f"congestion map: die {die[0]:.1f} x {die[1]:.1f} um, {len(macros)} macros, "
          f"cell density mean {density[density > 0].mean():.0%} where placed, {len(overflow)} congested gcells")

    # Paint the cell density, then the macro outlines, then the congested gcells
    rows, columns = density.shape
    pixels = numpy.zeros((rows * SCALE, columns * SCALE, 3))
    for row in range(rows):
        for column in range(columns):
            pixels[row * SCALE:(row + 1) * SCALE, column * SCALE:(column + 1) * SCALE] = colour(density[row, column])
    def paint(box, rgb, outline):
        x1, y1, x2, y2 = (int(value / args.gcell * SCALE) for value in box)
        if outline:
            pixels[y1:y2 + 1, [x1, min(x2, columns * SCALE - 1)]] = rgb
            pixels[[y1, min(y2, rows * SCALE - 1)], x1:x2 + 1] = rgb
        else:
            pixels[max(y1 - 1, 0):y2 + 2, max(x1 - 1, 0):x2 + 2] = rgb
    for box in macros:
        paint(box, (255, 255, 255), True)
    for box in overflow:
        paint(box, (255, 0, 255), False)
    write_png(args.out, pixels[::-1])
    print(f"congestion map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
