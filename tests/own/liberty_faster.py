#!/usr/bin/env python3
import re
import sys

# scales the tables of every delay arc (cell_rise, cell_fall) of a Liberty file
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
pattern = re.compile(r'(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)\)')
scaled, count = pattern.subn(lambda found: found.group(1) + re.sub(
    r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group(0)) * factor:.4f}", found.group(2)) + ")", text)
if count == 0:
    sys.exit(f"{source}: no delay table")
open(target, "w").write(scaled)
print(f"{target}: {count} delay tables scaled by {factor:g}")
