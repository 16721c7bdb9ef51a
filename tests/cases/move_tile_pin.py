#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: move_tile_pin.py PLACED.def PIN OUT.def")
source, pin, target = sys.argv[1:]
text = open(source).read()

die = re.search(r"^\s*DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", text, re.M)
block = re.search(rf"^\s*-\s+{re.escape(pin)}\s+\+\s+NET\b.*?;", text, re.M | re.S)
if not die or not block:
    sys.exit(f"{source} has no DIEAREA or no pin {pin}")

# mirror the pin from the south edge to the north edge
def north(match):
    return f"+ {match[1]} ( {match[2]} {int(die[1]) - int(match[3])} ) S"

moved = re.sub(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", north, block[0])
if moved == block[0]:
    sys.exit(f"{pin} in {source} is not placed with orientation N")
open(target, "w").write(text[:block.start()] + moved + text[block.end():])
print(f"moved {pin} to the north edge in {target}")
