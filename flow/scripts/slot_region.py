#!/usr/bin/env python3
"""Cells and utilization of the top's slot region, the box round the 1,024 row slot flops."""

import argparse
import re
import sys

SLOT = re.compile(r"^u_row_assembler\.(pixels_n|fill_pixels)\\?\[\d+\\?\]")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S):
                sizes[name] = float(width) * float(height)
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    with open(args.def_file) as design:
        text = design.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.S):
        cells.append((name, master, int(x) / dbu, int(y) / dbu))
    slots = [cell for cell in cells if SLOT.match(cell[0])]
    if len(slots) != 1024:
        sys.exit(f"{args.def_file}: {len(slots)} slot flops, expected 1024")
    x0 = min(cell[2] for cell in slots)
    y0 = min(cell[3] for cell in slots)
    x1 = max(cell[2] for cell in slots)
    y1 = max(cell[3] for cell in slots)
    missing = sorted({cell[1] for cell in cells if cell[1] not in sizes})
    if missing:
        sys.exit(f"no size for {missing[:5]}")
    inside = [cell for cell in cells if x0 <= cell[2] <= x1 and y0 <= cell[3] <= y1
              and not re.match(r"^(FILLER|TAP|DECAP)", cell[1])]
    area = sum(sizes[cell[1]] for cell in inside)
    box = (x1 - x0) * (y1 - y0)
    print(f"{args.label}slot region x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um ({box:.0f} um2): "
          f"{len(inside)} cells, {area:.0f} um2, utilization {100 * area / box:.0f}%")


if __name__ == "__main__":
    main()
