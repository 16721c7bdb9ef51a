#!/usr/bin/env python3
"""Copy of a global route log whose first congestion table has one more track of overflow on M4."""

import re
import sys

source, target = sys.argv[1:]
with open(source) as log:
    lines = log.read().splitlines(keepends=True)
start = next(number for number, line in enumerate(lines) if "GRT-0096" in line)
changed = 0
for number in range(start, len(lines)):
    found = re.match(r"^(M4|Total)(\s.*/\s+)(\d+)(\s*)$", lines[number])
    if found:
        lines[number] = f"{found.group(1)}{found.group(2)}{int(found.group(3)) + 1}{found.group(4)}"
        changed += 1
    if changed == 2:
        break
if changed != 2:
    sys.exit("no M4 and Total rows in the first congestion table")
with open(target, "w") as log:
    log.writelines(lines)
