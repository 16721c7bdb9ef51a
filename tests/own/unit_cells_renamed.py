#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser(description="Writes a copy of a unit-power run with the cells whose names "
                                             "begin with a prefix renamed to another prefix.")
parser.add_argument("run", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("prefix")
parser.add_argument("replacement")
arguments = parser.parse_args()

arguments.output.mkdir(parents=True, exist_ok=True)
renamed = {}
for path in sorted(arguments.run.iterdir()):
    if path.name not in ("top_cells.txt", "workload.power.txt", "clock_only.power.txt"):
        if path.is_file():
            shutil.copy(path, arguments.output / path.name)
        continue
    lines = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("cell", "instance", "clock_pin") and fields[1].startswith(arguments.prefix):
            fields[1] = arguments.replacement + fields[1][len(arguments.prefix):]
            renamed[path.name] = renamed.get(path.name, 0) + 1
        lines.append("\t".join(fields))
    (arguments.output / path.name).write_text("\n".join(lines) + "\n")
counts = [renamed.get(name, 0) for name in ("top_cells.txt", "workload.power.txt", "clock_only.power.txt")]
if not 0 < counts[0] <= counts[1] == counts[2]:
    sys.exit(f"unit_cells_renamed: {counts[0]}, {counts[1]} and {counts[2]} names renamed in the cell list and the "
             f"two power passes of {arguments.run}")
print(f"unit_cells_renamed: {renamed['top_cells.txt']} cells from {arguments.prefix} to {arguments.replacement}")
