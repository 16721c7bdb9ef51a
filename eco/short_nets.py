#!/usr/bin/env python3
"""Print a DEF in which the first routed net of a list also takes the first wire of the second: a short."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="nets, one a line")
    args = parser.parse_args()

    with open(args.nets) as file:
        names = [line.strip() for line in file if line.strip()]
    with open(args.def_file) as file:
        lines = file.readlines()

    # each listed net's first wire with two points, and the line that ends its entry
    wires = {}
    ends = {}
    net = None
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
        elif words[:2] == ["END", "NETS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            net = words[1] if words[1] in names else None
        if inside and net is not None:
            if words[:1] in (["NEW"], ["+"]) and words.count("(") == 2 and "RECT" not in words and net not in wires:
                start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                wires[net] = " ".join(word for word in words[start:] if word != ";")
            if line.rstrip().endswith(";"):
                ends[net] = number
                net = None
    routed = [name for name in names if name in wires]
    if len(routed) < 2:
        sys.exit(f"short_nets: fewer than two routed nets of {args.nets} in {args.def_file}")
    victim, source = routed[0], routed[1]
    end = ends[victim]
    lines[end] = lines[end].rstrip().rstrip(";").rstrip() + "\n" + f"      NEW {wires[source]} ;\n"
    sys.stdout.writelines(lines)
    print(f"short_nets: {victim} takes the wire {wires[source]} of {source}", file=sys.stderr)


if __name__ == "__main__":
    main()
