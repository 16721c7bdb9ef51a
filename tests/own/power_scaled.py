#!/usr/bin/env python3
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="Writes a copy of a power report with every group's figures scaled.")
parser.add_argument("report", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("factor", type=float)
arguments = parser.parse_args()

lines = []
scaled = 0
for line in arguments.report.read_text().splitlines():
    words = line.split()
    if len(words) == 6 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        figures = [float(word) * arguments.factor for word in words[1:5]]
        line = f"{words[0]:<20s}" + "".join(f" {figure:.6e}" for figure in figures) + f" {words[5]:>6s}"
        scaled += 1
    lines.append(line)
if scaled != 6:
    sys.exit(f"power_scaled: {scaled} of 6 group rows found in {arguments.report}")
arguments.output.write_text("\n".join(lines) + "\n")
