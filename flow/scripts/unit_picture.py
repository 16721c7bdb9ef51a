#!/usr/bin/env python3
"""Picture of a placed top: the tiles in one colour, each unit of the spine in its own, with a legend."""

import argparse
import fnmatch
import re
import subprocess
import sys

COLOURS = ("#9a9a9a", "#e8c547", "#4fa3e0", "#e0604f", "#7bd17b", "#c47be0", "#f0a030", "#60d0d0")
OTHER = "#505050"


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def components(path):
    with open(path) as design:
        text = design.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section)
    if not found:
        sys.exit(f"{path}: no placed components")
    return die, [(name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient)
                 for name, master, x, y, orient in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--unit", action="append", nargs=2, metavar=("PATTERN", "LABEL"), default=[])
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--marked", action="append", default=[], help="label of a unit drawn at least 3 px wide")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, insts = components(args.def_path)
    scale = args.width / die[2]
    height = die[3] * scale
    legend = 18
    shapes = []
    counts = [0] * len(args.unit)
    marked = []
    for name, master, x, y, orient in insts:
        if master not in sizes:
            sys.exit(f"no LEF size for master {master}")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        colour = OTHER
        least = 0.4
        for index, (pattern, label) in enumerate(args.unit):
            if fnmatch.fnmatchcase(name, pattern):
                colour = COLOURS[index % len(COLOURS)]
                counts[index] += 1
                if label in args.marked:
                    least = 3.0
                break
        shape = (f'<rect x="{x * scale:.2f}" y="{height - (y + tall) * scale:.2f}" '
                 f'width="{max(width * scale, least):.2f}" height="{max(tall * scale, least):.2f}" fill="{colour}"/>')
        if least > 0.4:
            marked.append(shape)
        else:
            shapes.append(shape)
    for index, count in enumerate(counts):
        if not count:
            sys.exit(f"no instance matches {args.unit[index][0]}")
    keys = []
    x = 6
    for index, (pattern, label) in enumerate(args.unit):
        colour = COLOURS[index % len(COLOURS)]
        keys.append(f'<rect x="{x}" y="{height + 5:.1f}" width="10" height="10" fill="{colour}"/>'
                    f'<text x="{x + 13}" y="{height + 14:.1f}" font-family="DejaVu-Sans" font-size="11" '
                    f'fill="white">{label}</text>')
        x += 20 + 6.2 * len(label)
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height + legend:.0f}">'
           f'<rect width="100%" height="100%" fill="black"/>' + "".join(shapes) + "".join(marked) + "".join(keys) + "</svg>")
    subprocess.run(["convert", "-font", "DejaVu-Sans", "svg:-", "-colors", "32", f"PNG8:{args.out}"], input=svg.encode(), check=True)
    print(f"{args.out}: {len(insts)} instances, " + ", ".join(f"{label} {count}" for (_, label), count
                                                               in zip(args.unit, counts)))


if __name__ == "__main__":
    main()
