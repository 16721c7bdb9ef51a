#!/usr/bin/env python3
"""Compare two DEF files of one design: every line outside the named nets must be the same, comments aside."""
import argparse
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "PROPERTYDEFINITIONS")


def read_def(path):
    """Lines outside NETS, and the NETS entries by name."""
    with open(path) as file:
        lines = [line for line in file if not line.startswith("#")]
    other = []
    nets = {}
    inside = False
    name = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
                other.append("NETS\n")
            else:
                other.append(line)
            continue
        if words[:2] == ["END", "NETS"]:
            if name is not None:
                sys.exit(f"def_difference: {path} line {number}: net {name} has no closing ';'")
            inside = False
            other.append(line)
            continue
        if words[:1] == ["-"]:
            if name is not None:
                sys.exit(f"def_difference: {path} line {number}: net {name} has no closing ';'")
            name, text = words[1], []
        elif name is None:
            sys.exit(f"def_difference: {path} line {number}: text outside a net")
        text.append(line)
        if line.rstrip().endswith(";"):
            nets[name] = "".join(text)
            name = None
    if not nets:
        sys.exit(f"def_difference: {path} has no nets")
    return other, nets


def section(lines, index):
    for line in reversed(lines[:index + 1]):
        words = line.split()
        if words and words[0] in SECTIONS:
            return words[0]
    return "header"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", help="file of the nets that may differ, one a line")
    args = parser.parse_args()

    allowed = set()
    if args.nets:
        with open(args.nets) as file:
            allowed = {line.strip() for line in file if line.strip()}
        if not allowed:
            sys.exit(f"def_difference: {args.nets} lists no net")
    before_other, before_nets = read_def(args.before)
    after_other, after_nets = read_def(args.after)

    faults = []
    if before_other != after_other:
        length = min(len(before_other), len(after_other))
        first = next((i for i in range(length) if before_other[i] != after_other[i]), length)
        faults.append(f"the {section(before_other, min(first, len(before_other) - 1))} section differs, first at "
                      f"'{(before_other[first] if first < len(before_other) else '(end)').strip()[:100]}' against "
                      f"'{(after_other[first] if first < len(after_other) else '(end)').strip()[:100]}'")
    changed = sorted(name for name in set(before_nets) | set(after_nets) if before_nets.get(name) != after_nets.get(name))
    unexpected = [name for name in changed if name not in allowed]
    for name in unexpected[:20]:
        state = "added" if name not in before_nets else "removed" if name not in after_nets else "changed"
        faults.append(f"net {name} {state}")
    if len(unexpected) > 20:
        faults.append(f"and {len(unexpected) - 20} more nets")

    print(f"{args.before} against {args.after}: {len(changed)} nets differ, {len(allowed)} may")
    for fault in faults:
        print(f"FAIL def_difference: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
