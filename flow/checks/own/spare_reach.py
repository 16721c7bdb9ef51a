#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import time

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE = re.compile(r"^spare_(?:g(\d+)_(\w+)|flop_g(\d+))$")
MEMBERS = {
    "inv_a": ("inv", "INV"),
    "inv_b": ("inv", "INV"),
    "buf": ("buf", "BUF"),
    "nand2": ("nand2", "NAND2"),
    "nor2": ("nor2", "NOR2"),
    "and2": ("and2", "AND2"),
    "or2": ("or2", "OR2"),
    "aoi21": ("aoi21", "AOI21"),
    "oai21": ("oai21", "OAI21"),
    "ao22": ("ao22", "AO22"),
    "xor2": ("xor2", "XOR2"),
    "flop": ("flop", "SDFH"),
    "tiehi": (None, "TIEHI"),
    "tielo": (None, "TIELO"),
}
KINDS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "ao22", "xor2", "flop")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        with open(path, errors="replace") as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path}: {error.strerror}") from None


def read_macros(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", text, re.M | re.S):
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                raise Unreadable(f"{name} has no SIZE in {path}")
            macros[name] = (" ".join(kind[1].split()) if kind else "", float(size[1]), float(size[2]))
    if not macros:
        raise Unreadable("no cell in the LEF files")
    return macros


def read_cells(path, macros):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"no {'UNITS' if not units else 'COMPONENTS section'} in {path}")
    scale = float(units[1])
    components = COMPONENT.findall(section[2])
    if len(components) != int(section[1]):
        raise Unreadable(f"{path} declares {section[1]} components and lists {len(components)}")

    cells = []
    unknown = set()
    unplaced = []
    for name, master, rest in components:
        if master not in macros:
            unknown.add(master)
            continue
        kind, width, height = macros[master]
        if kind.startswith("BLOCK") or PHYSICAL.match(master):
            continue
        placement = PLACEMENT.search(rest)
        if not placement:
            unplaced.append(name)
            continue
        x, y, orientation = placement.groups()
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (int(x) / scale + width / 2, int(y) / scale + height / 2)
        cells.append((name.replace("\\", ""), master, centre, macros[master][1] * macros[master][2]))
    if unknown:
        raise Unreadable(f"{len(unknown)} masters in no LEF ({', '.join(sorted(unknown)[:5])})")
    if unplaced:
        raise Unreadable(f"{len(unplaced)} cells not placed ({', '.join(unplaced[:3])})")
    if not cells:
        raise Unreadable(f"no standard cells in {path}")
    return cells


# nearest point by rings of square buckets round the query
class Grid:
    def __init__(self, points, pitch):
        self.pitch = pitch
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[self.key(point[1])].append(point)
        columns = [column for column, _ in self.buckets]
        rows = [row for _, row in self.buckets]
        self.span = (min(columns), max(columns), min(rows), max(rows))

    def key(self, position):
        return int(position[0] // self.pitch), int(position[1] // self.pitch)

    def nearest(self, position):
        column, row = self.key(position)
        low_column, high_column, low_row, high_row = self.span
        reach = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best = None
        for ring in range(reach + 1):
            # points in ring r and beyond are at least r - 1 pitches away
            if best is not None and best[0] <= (ring - 1) * self.pitch:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for name, (x, y) in self.buckets.get((i, j), ()):
                        distance = abs(x - position[0]) + abs(y - position[1])
                        if best is None or distance < best[0]:
                            best = (distance, name)
        return best


def measure(level, path, macros, planned, limit):
    cells = read_cells(path, macros)
    faults = []
    spares = {kind: [] for kind in KINDS}
    groups = collections.defaultdict(set)
    spare_count = 0
    spare_area = 0.0
    tie_area = 0.0
    others = []
    for name, master, centre, area in cells:
        match = SPARE.match(name)
        if not match and name.startswith("spare_"):
            faults.append(f"{name} is named as a spare but is no member of a group")
            continue
        if not match:
            others.append((name, centre))
            continue
        group = match[1] or match[3]
        member = "flop" if match[3] else match[2]
        if member not in MEMBERS or (member == "flop") != bool(match[3]) or len(group) != 2:
            faults.append(f"{name} is named as a spare but is no member of a group")
            continue
        kind, function = MEMBERS[member]
        if not re.match(rf"^{function}x", master):
            faults.append(f"{name} is a {master}, not a {function}")
        groups[group].add(member)
        spare_count += 1
        spare_area += area
        if kind is None:
            tie_area += area
        else:
            spares[kind].append((name, centre))

    numbers = sorted(int(group) for group in groups)
    if len(groups) != planned:
        faults.append(f"{len(groups)} spare groups, {planned} planned")
    if numbers != list(range(len(numbers))):
        faults.append(f"spare groups numbered {', '.join(f'{number:02d}' for number in numbers)}")
    for group in sorted(groups):
        missing = sorted(set(MEMBERS) - groups[group])
        if missing:
            faults.append(f"group g{group} lacks {', '.join(missing)}")
    print(f"{level}: {len(groups)} spare groups ({planned} planned), {spare_count} spare cells, "
          f"{spare_area:.2f} um2 ({spare_area - tie_area:.2f} um2 without ties), {len(others)} other cells measured")

    worst = {}
    if not others:
        faults.append("no other cell to measure")
    for kind in KINDS:
        if not others:
            break
        if not spares[kind]:
            faults.append(f"no spare {kind}")
            continue
        grid = Grid(spares[kind], limit)
        found = (-1.0, "", "")
        for name, centre in others:
            distance, spare = grid.nearest(centre)
            if distance > found[0]:
                found = (distance, name, spare)
        worst[kind] = found
        distance, name, spare = found
        print(f"{level} {kind}: {len(spares[kind])} spares, worst {distance:.2f} um at {name} (to {spare})")
        if distance > limit:
            faults.append(f"{name} is {distance:.2f} um from the nearest spare {kind}")
    for fault in faults:
        print(f"{level}: {fault}")
    reach = f"worst {max(worst.values())[0]:.2f} um" if worst else "nothing measured"
    summary = (f"{level} {len(groups)} groups, {spare_count} spares, {spare_area:.2f} um2, {reach}"
               + (f" ({len(faults)} faults)" if faults else ""))
    return not faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL=DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--groups", action="append", default=[], metavar="LEVEL=COUNT")
    parser.add_argument("--limit", type=float, default=15.0, help="um, Manhattan, centre to centre")
    arguments = parser.parse_args()
    started = time.time()
    planned = {}
    for item in arguments.groups:
        level, _, count = item.partition("=")
        if not count.isdigit():
            parser.error(f"--groups {item}: LEVEL=COUNT expected")
        planned[level] = int(count)

    try:
        macros = read_macros(arguments.lef)
    except Unreadable as error:
        print(f"FAIL spare_reach: {error}")
        return 1
    passed = True
    results = []
    for item in arguments.levels:
        level, _, path = item.rpartition("=")
        if level not in planned:
            passed = False
            results.append(f"{level or path} has no planned group count")
            continue
        try:
            ok, summary = measure(level, path, macros, planned[level], arguments.limit)
        except Unreadable as error:
            ok, summary = False, f"{level} {error}"
        passed = passed and ok
        results.append(summary)
    print(f"{'PASS' if passed else 'FAIL'} spare_reach: {'; '.join(results)}; limit {arguments.limit:g} um "
          f"({time.time() - started:.1f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
