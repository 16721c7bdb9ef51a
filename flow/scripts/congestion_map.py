#!/usr/bin/env python3
"""Heat map of the horizontal wires of a global route, from its guides and congestion report."""

import argparse
import collections
import os
import re
import subprocess
import sys

HORIZONTAL = ("M2", "M4", "M6")
SCALE = 5
TOP_COUNT = 26
BAND = 20


def read_guides(path):
    """Horizontal wires per gcell edge, keyed by (column, row)."""
    boxes = []
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 5:
                boxes.append((*map(int, fields[:4]), fields[4]))
    if not boxes:
        sys.exit(f"{path}: no guide boxes")
    gcell = min(x1 - x0 for x0, y0, x1, y1, layer in boxes)
    wires = collections.Counter()
    for x0, y0, x1, y1, layer in boxes:
        if layer in HORIZONTAL and y1 - y0 == gcell and x1 - x0 > gcell:
            row = y0 // gcell
            for column in range(x0 // gcell, x1 // gcell - 1):
                wires[column, row] += 1
    return gcell, wires


def read_report(path, dbu):
    """Gcells over capacity in the congestion report, as boxes in dbu."""
    boxes = []
    with open(path) as report:
        text = report.read()
    for entry in text.split("violation type:")[1:]:
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not found:
            sys.exit(f"{path}: entry without a box: {entry[:80]!r}")
        boxes.append([round(float(value) * dbu) for value in found.groups()])
    return boxes


def read_def(path, tile_master):
    with open(path) as design:
        text = design.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    tiles = [(int(x), int(y)) for x, y in re.findall(
        r"- \S+ " + tile_master + r" .*?\+ (?:PLACED|FIRM|FIXED) \( (\d+) (\d+) \)", text)]
    return dbu, die, tiles


def read_tile_size(path, dbu):
    with open(path) as lef:
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read()).groups()
    return round(float(width) * dbu), round(float(height) * dbu)


def colour(value):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 20, 60)), (0.25, (40, 80, 200)), (0.5, (40, 180, 120)),
             (0.75, (230, 210, 40)), (1.0, (220, 40, 30))]
    value = min(max(value, 0.0), 1.0)
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if value <= right:
            share = (value - left) / (right - left)
            return tuple(round(a + (b - a) * share) for a, b in zip(low, high))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--report", help="congestion report of the route; without one, --grt-log must show no overflow")
    parser.add_argument("--grt-log", help="global route log, read when the router wrote no congestion report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-master", default="thin_tile")
    parser.add_argument("--window", nargs=2, type=float, default=(45.0, 96.0), metavar=("Y0", "Y1"),
                        help="rows of the die to draw, in microns")
    parser.add_argument("--label", nargs=3, action="append", default=[], metavar=("X0", "X1", "TEXT"),
                        help="a bracket over the spine from X0 to X1 microns, with its text")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, die, tiles = read_def(args.def_file, args.tile_master)
    gcell, wires = read_guides(args.guide)
    if args.report:
        over = read_report(args.report, dbu)
    elif args.grt_log:
        # the router writes no report when no gcell is over capacity
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks", "own"))
        from grt_overflow import first_table
        layers, total = first_table(args.grt_log)
        if total:
            sys.exit(f"{args.grt_log}: the first route overflows by {total} tracks, but no report was given")
        over = []
    else:
        sys.exit("--report or --grt-log is needed")
    tile_width, tile_height = read_tile_size(args.tile_lef, dbu)

    y_low, y_high = (round(value * dbu) for value in args.window)
    width = round((die[2] - die[0]) / dbu * SCALE)
    height = round((y_high - y_low) / dbu * SCALE)
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    def to_pixel(x, y):
        return round(x / dbu * SCALE), round((y_high - y) / dbu * SCALE)

    def fill(x0, y0, x1, y1, rgb):
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, width)):
                pixels[row][column] = rgb

    def outline(x0, y0, x1, y1, rgb):
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        for column in range(max(left, 0), min(right + 1, width)):
            for row in (top, bottom):
                if 0 <= row < height:
                    pixels[row][column] = rgb
        for row in range(max(top, 0), min(bottom + 1, height)):
            for column in (left, right):
                if 0 <= column < width:
                    pixels[row][column] = rgb

    for (column, row), count in wires.items():
        y0 = row * gcell
        if y0 + gcell > y_low and y0 < y_high:
            fill(column * gcell, y0, (column + 1) * gcell, y0 + gcell, colour(count / TOP_COUNT))
    for x, y in tiles:
        fill(x, y, x + tile_width, y + tile_height, (90, 90, 90))
    # one pixel of margin, so that a single gcell stays visible
    margin = dbu // SCALE
    for x0, y0, x1, y1 in over:
        outline(x0 - margin, y0 - margin, x1 + margin, y1 + margin, (255, 255, 255))

    spine_top = min((y for x, y in tiles if y > (die[1] + die[3]) / 2), default=y_high)
    texts = []
    for x0, x1, text in args.label:
        x0, x1 = round(float(x0) * dbu), round(float(x1) * dbu)
        bar = spine_top + 2 * dbu
        fill(x0, bar, x1, bar + dbu // 3, (255, 255, 255))
        # the text stands above its bar, below the title band
        left, top = to_pixel(x0, bar + dbu)
        texts += ["-gravity", "northwest", "-annotate", f"+{left}+{top + BAND - 16}", text]

    ppm = args.out + ".ppm"
    with open(ppm, "wb") as image:
        image.write(b"P6 %d %d 255\n" % (width, height))
        image.write(bytes(value for line in pixels for rgb in line for value in rgb))

    legend = (f"horizontal wires per gcell edge (M2, M4, M6), dark blue 0 to red {TOP_COUNT} and over; "
              f"white: {len(over)} gcells over capacity")
    subprocess.run(["convert", ppm, "-background", "black", "-fill", "white", "-font", "DejaVu-Sans",
                    "-pointsize", "13", "-gravity", "north", "-splice", f"0x{BAND}", "-annotate", "+0+3", args.title,
                    "-gravity", "south", "-splice", f"0x{BAND}", "-annotate", "+0+3", legend, *texts,
                    "-colors", "64", "-strip", "PNG8:" + args.out], check=True)
    os.remove(ppm)


if __name__ == "__main__":
    main()
