import argparse
import csv
import json
import math
import pathlib
import re
import struct
import subprocess
import sys
import tomllib
import zlib

RAILS = {"VDD": "power", "VSS": "ground"}
EMPTY = (236, 236, 236)
WHITE = (255, 255, 255)
OUTLINE = (60, 60, 60)
MARK = WHITE
INK = (0, 0, 0)
FONT = "DejaVu-Sans"


def fail(text):
    print(f"FAIL ir_handoff: {text}")
    sys.exit(1)


# blue through green and yellow to red
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# a sign-off run folder: its verdict, the layout it judged and each rail's points
class Run:
    def __init__(self, folder, level, supply):
        report = folder / "report.json"
        try:
            self.report = json.loads(report.read_text())
        except (OSError, ValueError) as error:
            fail(f"{report} can't be read ({error})")
        if self.report.get("top") != level:
            fail(f"{report} is a run of {self.report.get('top')}, not of {level}")
        # an open run is whole, with every failure on the pending list; its own ir check must pass
        ir_status = self.report.get("checks", {}).get("ir", {}).get("status")
        if self.report.get("verdict") not in ("PASS", "OPEN") or ir_status != "pass":
            fail(f"{report} says {self.report.get('verdict')}, ir {ir_status}: the maps come from a whole run "
                 "that passed or is open, with its ir check passed")
        self.level = level
        self.folder = folder
        self.layout = next((digest for name, digest in self.report.get("inputs", {}).items()
                            if name.endswith(f"{level}/final.def")), None)
        if self.layout is None:
            fail(f"{report} names no layout among its inputs")
        self.points = {}
        for rail, kind in RAILS.items():
            path = folder / "ir" / f"{rail}.voltage.csv"
            points = []
            try:
                with open(path, newline="") as file:
                    for row in csv.DictReader(file):
                        voltage = float(row["Voltage"])
                        drop = supply - voltage if kind == "power" else voltage
                        points.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                                       float(row["Y location"]), drop))
            except (OSError, KeyError, ValueError) as error:
                fail(f"{path} can't be read ({error})")
            if not points:
                fail(f"{path} holds no points")
            # a voltage outside the rail's range means the supply given here is not the run's
            if min(drop for *_, drop in points) < -1e-6 or max(drop for *_, drop in points) > 0.1 * supply:
                fail(f"{path}: drops from {min(d for *_, d in points) * 1e3:.2f} to "
                     f"{max(d for *_, d in points) * 1e3:.2f} mV do not fit a {supply:g} V supply")
            self.points[rail] = points

    def worst(self, rail):
        return max(self.points[rail], key=lambda point: point[3])


# the hottest tile against the reference tile, from a power report of the block with its tile instances
def read_peak(path, reference):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path} can't be read ({error})")
    tiles = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 5 and re.fullmatch(r"[-+.e\d]+", words[3]):
            tiles[words[4].replace("\\", "")] = float(words[3])
    if reference not in tiles or tiles[reference] <= 0:
        fail(f"{path} gives no power of {reference}")
    hottest = max(tiles, key=tiles.get)
    return hottest, tiles[hottest], tiles[reference], len(tiles)


# tile outlines from the top's layout: {instance: (x0, y0, x1, y1)} in um
def read_tiles(def_file, tile, width, height):
    text = def_file.read_text()
    dbu = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)[1])
    die = [int(value) / dbu for value in re.findall(r"-?\d+", re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)[1])]
    tiles = {}
    for name, x, y, orientation in re.findall(
            rf"^\s*-\s+(\S+)\s+{tile}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        x, y = int(x) / dbu, int(y) / dbu
        turned = orientation in ("E", "W", "FE", "FW")
        tiles[name.replace("\\", "")] = (x, y, x + (height if turned else width), y + (width if turned else height))
    if not tiles:
        fail(f"{def_file} places no {tile}")
    return (die[2] - die[0], die[3] - die[1]), tiles


def read_sources(path):
    try:
        power = tomllib.loads(path.read_text())["power"]["sources"]
        return {rail: [(x, y) for _, x, y in power[rail]] for rail in RAILS}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} gives no feed points ({error})")


# worst drop in each bin, north up; tiles of the top filled with their supply node's drop
def draw(path, title, size, points, scale, full_mv, tiles=None, sources=()):
    width_um, height_um = size
    step = 0.6 if width_um < 100 else 1.0
    columns, rows = math.ceil(width_um / step), math.ceil(height_um / step)
    zoom = max(2, round(480 / columns))
    grid = [[None] * columns for _ in range(rows)]
    node = {}
    for name, x, y, drop in points:
        if tiles and name in tiles:
            node[name] = drop
            continue
        column = min(columns - 1, max(0, int(x / step)))
        row = min(rows - 1, max(0, int((height_um - y) / step)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    pixels = [[EMPTY if value is None else colour(value * scale * 1e3 / full_mv) for value in row for _ in range(zoom)]
              for row in grid for _ in range(zoom)]

    def box(x0, y0, x1, y1, fill=None, edge=None):
        left, right = round(x0 / step * zoom), min(len(pixels[0]) - 1, round(x1 / step * zoom))
        upper, lower = round((height_um - y1) / step * zoom), min(len(pixels) - 1, round((height_um - y0) / step * zoom))
        for row in range(upper, lower + 1):
            for column in range(left, right + 1):
                border = row in (upper, lower) or column in (left, right)
                if border and edge:
                    pixels[row][column] = edge
                elif fill and not border:
                    pixels[row][column] = fill

    for name, (x0, y0, x1, y1) in (tiles or {}).items():
        if name not in node:
            fail(f"the top's voltage file has no supply node of {name}")
        box(x0, y0, x1, y1, colour(node[name] * scale * 1e3 / full_mv), OUTLINE)
    for x, y in sources:
        box(x - 0.6, y - 0.6, x + 0.6, y + 0.6, MARK, INK)

    # margins for the title and the scale bar
    map_width = len(pixels[0])
    canvas_width = map_width + 40
    canvas = [[WHITE] * canvas_width for _ in range(34)]
    canvas += [[WHITE] * 20 + row + [WHITE] * 20 for row in pixels]
    canvas += [[WHITE] * canvas_width for _ in range(10)]
    bar = [WHITE] * 20 + [colour(column / (map_width - 1)) for column in range(map_width)] + [WHITE] * 20
    canvas += [bar] * 12 + [[WHITE] * canvas_width for _ in range(26)]
    raw = path.with_suffix(".raw.png")
    write_png(raw, canvas)

    bar_top = 34 + len(pixels) + 10
    command = ["convert", str(raw), "-font", FONT, "-fill", "black", "-pointsize", "13", "-annotate", "+20+24", title,
               "-pointsize", "12"]
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        text = f"{fraction * full_mv:.1f}" + (" mV" if fraction == 1.0 else "")
        shift = {0.0: 0, 1.0: 7 * len(text)}.get(fraction, 9)
        command += ["-annotate", f"+{20 + round(fraction * (map_width - 1)) - shift}+{bar_top + 28}", text]
    command += ["-strip", "-colors", "64", f"PNG8:{path}"]
    try:
        subprocess.run(command, check=True, capture_output=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"{path} can't be drawn ({error})")
    raw.unlink()


parser = argparse.ArgumentParser()
parser.add_argument("--tile", type=pathlib.Path, required=True)
parser.add_argument("--top", type=pathlib.Path, required=True)
parser.add_argument("--sources", type=pathlib.Path, required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
parser.add_argument("--supply", type=float, default=0.70)
parser.add_argument("--block-power", type=pathlib.Path, required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit-pct", type=float, default=3.0)
arguments = parser.parse_args()

runs = {"thin_tile": Run(arguments.tile, "thin_tile", arguments.supply),
        "merlot_aoi": Run(arguments.top, "merlot_aoi", arguments.supply)}
tile_figures = runs["thin_tile"].report.get("figures", {})
if "die_width_um" not in tile_figures or "die_height_um" not in tile_figures:
    fail(f"{arguments.tile / 'report.json'} gives no die size")
tile_size = (tile_figures["die_width_um"], tile_figures["die_height_um"])
top_size, tiles = read_tiles(arguments.top / "layout" / "final.def", "thin_tile", *tile_size)
sources = read_sources(arguments.sources)
hottest, hottest_mw, reference_mw, tile_count = read_peak(arguments.block_power, arguments.reference)
peak = hottest_mw / reference_mw
factor = arguments.scale * max(peak, 1.0)
arguments.out.mkdir(parents=True, exist_ok=True)

lines = [f"static drop at {arguments.scale:g} x peak, percent of {arguments.supply:g} V, "
         f"limit {arguments.limit_pct:g}% per rail for both levels together", "",
         f"peak: sign-off counts every tile at the power of {arguments.reference}; in the block's full-load run "
         f"the hottest of {tile_count} tiles, {hottest}, draws {hottest_mw * 1e3:.3f} mW against "
         f"{reference_mw * 1e3:.3f} mW, so the drops of both levels are scaled by {peak:.4f} x {arguments.scale:g} "
         f"= {factor:.4f}", ""]
for level, run in runs.items():
    lines.append(f"{level}: run {run.folder} ({run.report.get('verdict')}, signoff {run.report.get('version')}), "
                 f"layout sha256 {run.layout[:12]}, power {run.report['figures'].get('power_mw', float('nan')):.3f} mW")
lines += ["", f"{'level':12} {'rail':5} {'sign-off mV':>11} {'scaled mV':>9} {'scaled %':>8}  worst point"]

worst = {}
for level, run in runs.items():
    full_mv = max(run.worst(rail)[3] for rail in RAILS) * factor * 1e3
    full_mv = math.ceil(full_mv * 2) / 2
    for rail in RAILS:
        points = run.points[rail]
        with open(arguments.out / f"{level}_{rail}.csv", "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["instance", "x_um", "y_um", "drop_mv_signoff", f"drop_mv_{arguments.scale:g}_peak"])
            for name, x, y, drop in points:
                writer.writerow([name, f"{x:.3f}", f"{y:.3f}", f"{drop * 1e3:.3f}", f"{drop * factor * 1e3:.3f}"])
        name, x, y, drop = run.worst(rail)
        worst[level, rail] = drop * factor
        lines.append(f"{level:12} {rail:5} {drop * 1e3:11.2f} {drop * factor * 1e3:9.2f} "
                     f"{100 * drop * factor / arguments.supply:8.3f}  {name} ({x:.1f}, {y:.1f}) um")
        title = (f"{level} {rail} at {arguments.scale:g} x peak: worst {drop * factor * 1e3:.2f} mV "
                 f"({100 * drop * factor / arguments.supply:.2f}%)")
        if level == "merlot_aoi":
            draw(arguments.out / f"{level}_{rail}.png", title, top_size, points, factor, full_mv, tiles, sources[rail])
        else:
            draw(arguments.out / f"{level}_{rail}.png", title, tile_size, points, factor, full_mv)

lines.append("")
failed = False
for rail in RAILS:
    total = worst["thin_tile", rail] + worst["merlot_aoi", rail]
    percent = 100 * total / arguments.supply
    failed |= percent > arguments.limit_pct
    lines.append(f"{rail} both levels: {worst['thin_tile', rail] * 1e3:.2f} + {worst['merlot_aoi', rail] * 1e3:.2f} "
                 f"= {total * 1e3:.2f} mV, {percent:.2f}% (at most {arguments.limit_pct:g}%)")
verdict = "FAIL" if failed else "PASS"
lines.append(f"{verdict} ir_handoff: maps and worst drops in {arguments.out}")
(arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
