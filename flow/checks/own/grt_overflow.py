#!/usr/bin/env python3
"""The first global route of a level has no overflow on any layer.

Reads the first congestion table of the global route's log, the one written before any repair.
"""

import argparse
import re
import sys


def first_table(path):
    with open(path) as log:
        lines = log.read().splitlines()
    start = next((number for number, line in enumerate(lines) if "GRT-0096" in line), None)
    if start is None:
        sys.exit(f"FAIL grt_overflow: {path} has no congestion table")
    layers = {}
    total = None
    for line in lines[start + 1:]:
        fields = line.split()
        if not fields or set(line.strip()) == {"-"} or fields[0] == "Layer":
            if total is not None:
                break
            continue
        found = re.match(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)$", line.strip())
        if not found:
            sys.exit(f"FAIL grt_overflow: {path}: unparsed line in the congestion table: {line.strip()}")
        name, overflow = found.group(1), int(found.group(7))
        if name == "Total":
            total = overflow
        else:
            layers[name] = overflow
    if total is None or not layers:
        sys.exit(f"FAIL grt_overflow: {path}: the congestion table has no total")
    if sum(layers.values()) != total:
        sys.exit(f"FAIL grt_overflow: {path}: layers add up to {sum(layers.values())}, the total says {total}")
    return layers, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", metavar="LEVEL=LOG")
    args = parser.parse_args()
    failed = False
    for item in args.logs:
        level, _, path = item.partition("=")
        if not path:
            sys.exit(f"FAIL grt_overflow: {item} is not LEVEL=LOG")
        layers, total = first_table(path)
        listing = ", ".join(f"{name} {value}" for name, value in layers.items())
        print(f"{level}: first global route overflow {total} tracks ({listing})")
        failed |= total > 0
    if failed:
        print("FAIL grt_overflow: a first global route overflows")
        sys.exit(1)
    print("PASS grt_overflow")


if __name__ == "__main__":
    main()
