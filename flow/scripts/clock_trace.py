#!/usr/bin/env python3
"""Summary of the top's clock tree traces: buffers that run at idle by level and by the sinks below them,
and the arrival at each kind of sink, per corner."""

import argparse
import collections
import re
import sys


def read_trace(path):
    nodes = {}
    children = collections.defaultdict(list)
    corner = None
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            if line.startswith("#"):
                found = re.search(r"from port clk, (\w+),", line)
                if found:
                    corner = found.group(1)
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            kind, name, cell, level, gated, arrival, driver = fields
            if arrival == "-":
                sys.exit(f"{path}:{number}: {name} has no clock arrival")
            node = dict(kind=kind, name=name, cell=cell, level=int(level), gated=gated == "1",
                        arrival=float(arrival), driver=driver)
            nodes[name] = node
            children[driver].append(name)
    if corner is None or not nodes:
        sys.exit(f"{path}: no trace")
    return corner, nodes, children


def sinks_below(name, nodes, children, memo):
    if name in memo:
        return memo[name]
    count = collections.Counter()
    for child in children.get(name, []):
        kind = nodes[child]["kind"]
        if kind in ("buffer",):
            count += sinks_below(child, nodes, children, memo)
        else:
            count[kind] += 1
    memo[name] = count
    return count


def stats(values):
    if not values:
        return "      -       -       -     0"
    return f"{min(values):7.1f} {sum(values) / len(values):7.1f} {max(values):7.1f} {len(values):5d}"


def summary(path):
    corner, nodes, children = read_trace(path)
    memo = {}
    lines = [f"clock tree of the top, {corner} ({path})"]
    idle = [node for node in nodes.values() if node["kind"] == "buffer" and not node["gated"]]
    gated = [node for node in nodes.values() if node["kind"] == "buffer" and node["gated"]]
    lines.append(f"buffers that run at idle {len(idle)}, behind the gates {len(gated)}")

    lines.append("buffers that run at idle, by level and by the sinks below them")
    lines.append(f"  {'level':>5} {'count':>5}  tiles only  gates only  registers only  mixed")
    by_level = collections.defaultdict(collections.Counter)
    for node in idle:
        below = sinks_below(node["name"], nodes, children, memo)
        kinds = {kind for kind in ("tile", "gate", "register") if below[kind]}
        label = f"{kinds.pop()}s only" if len(kinds) == 1 else "mixed"
        by_level[node["level"]][label] += 1
    for level in sorted(by_level):
        row = by_level[level]
        lines.append(f"  {level:5d} {sum(row.values()):5d}  {row['tiles only']:10d}  {row['gates only']:10d}"
                     f"  {row['registers only']:14d}  {row['mixed']:5d}")
    cells = collections.Counter(node["cell"] for node in idle)
    lines.append("  cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())))

    lines.append("arrival at the sinks, ps            min    mean     max count  levels")
    groups = [("tile clock pins", "tile", False), ("registers at idle", "register", False),
              ("clock gates", "gate", False), ("registers behind gates", "register", True)]
    for label, kind, behind in groups:
        members = [node for node in nodes.values() if node["kind"] == kind and node["gated"] == behind]
        levels = sorted({node["level"] for node in members})
        lines.append(f"  {label:30s} {stats([node['arrival'] for node in members])}  "
                     f"{','.join(map(str, levels))}")

    lines.append("gated branches: gate, registers, buffers below, arrival at the gate, at its registers (mean, max), "
                 "insertion below the gate")
    for gate in sorted((node for node in nodes.values() if node["kind"] == "gate"), key=lambda node: node["name"]):
        below = [node for node in nodes.values() if node["gated"] and descends(node, gate["name"], nodes)]
        registers = [node["arrival"] for node in below if node["kind"] == "register"]
        buffers = sum(1 for node in below if node["kind"] == "buffer")
        if registers:
            mean = sum(registers) / len(registers)
            lines.append(f"  {gate['name'][:48]:48s} {len(registers):4d} {buffers:3d} {gate['arrival']:7.1f} "
                         f"{mean:7.1f} {max(registers):7.1f} {mean - gate['arrival']:6.1f}")
        else:
            lines.append(f"  {gate['name'][:48]:48s}    0 {buffers:3d} {gate['arrival']:7.1f}")
    return lines


def descends(node, ancestor, nodes):
    driver = node["driver"]
    while driver in nodes:
        if driver == ancestor:
            return True
        driver = nodes[driver]["driver"]
    return driver == ancestor


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("traces", nargs="+")
    args = parser.parse_args()
    for path in args.traces:
        print("\n".join(summary(path)))
        print()


if __name__ == "__main__":
    main()
