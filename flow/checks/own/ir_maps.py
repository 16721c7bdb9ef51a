import argparse
import csv
import pathlib
import struct
import sys
import zlib

RAILS = {"VDD": "power", "VSS": "ground"}
BINS = 64
ZOOM = 4
BAR = 8
EMPTY = (40, 40, 40)


# [(x, y, drop in V)] of every point in a voltage file
def read_rail(path, rail, supply):
    points = []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = supply - voltage if RAILS[rail] == "power" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise ValueError("no points")
    return points


# blue through green and yellow to red
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# worst drop in each bin, north up, scaled to the map's worst drop, with a scale bar below
def draw(path, points):
    left = min(x for x, _, _ in points)
    right = max(x for x, _, _ in points)
    bottom = min(y for _, y, _ in points)
    top = max(y for _, y, _ in points)
    span = max(right - left, top - bottom) or 1.0
    columns = max(1, round(BINS * (right - left) / span))
    rows = max(1, round(BINS * (top - bottom) / span))
    worst = max(drop for _, _, drop in points) or 1.0
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, int((x - left) / span * BINS))
        row = min(rows - 1, int((top - y) / span * BINS))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    width = columns * ZOOM
    pixels = []
    for row in grid:
        line = [EMPTY if value is None else colour(value / worst) for value in row for _ in range(ZOOM)]
        pixels.extend([line] * ZOOM)
    pixels.append([EMPTY] * width)
    pixels.extend([[colour(column / max(1, width - 1)) for column in range(width)]] * BAR)
    write_png(path, width, len(pixels), pixels)


parser = argparse.ArgumentParser()
parser.add_argument("--tile", type=pathlib.Path, required=True)
parser.add_argument("--top", type=pathlib.Path, required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
parser.add_argument("--supply", type=float, default=0.70)
parser.add_argument("--nominal", type=float, default=0.63)
parser.add_argument("--limit-pct", type=float, default=2.4)
arguments = parser.parse_args()

arguments.out.mkdir(parents=True, exist_ok=True)
limit = arguments.nominal * arguments.limit_pct / 100
worst = {}
for level, folder in (("thin_tile", arguments.tile), ("merlot_aoi", arguments.top)):
    for rail in RAILS:
        path = folder / f"{rail}.voltage.csv"
        try:
            points = read_rail(path, rail, arguments.supply)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL ir_maps: {path} can't be read ({error})")
            sys.exit(1)
        image = arguments.out / f"{level}_{rail}.png"
        draw(image, points)
        x, y, drop = max(points, key=lambda point: point[2])
        worst[level, rail] = drop
        print(f"{level} {rail}: worst drop {drop * 1e3:.2f} mV at ({x:.1f}, {y:.1f}) um, "
              f"{len(points)} points, map {image}")

parts = []
failed = False
for rail in RAILS:
    total = worst["thin_tile", rail] + worst["merlot_aoi", rail]
    failed |= total > limit
    parts.append(f"{rail} {worst['thin_tile', rail] * 1e3:.2f} + {worst['merlot_aoi', rail] * 1e3:.2f} "
                 f"= {total * 1e3:.2f} mV")
print(f"{'FAIL' if failed else 'PASS'} ir_maps: tile + top, {', '.join(parts)} "
      f"(at most {limit * 1e3:.2f} mV, {arguments.limit_pct:g}% of {arguments.nominal:g} V)")
sys.exit(1 if failed else 0)
