#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_(?:g(\d+)_\w+|flop_g(\d+))$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)[^;]*;\s*\n", re.M)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def group_of(name):
    match = SPARE.match(name)
    return (match[1] or match[2]) if match else None


# the group whose loss leaves some cell furthest from a spare flop, by the cells' origins
def furthest_group(components):
    flops = {}
    cells = []
    for name, master, x, y in components:
        group = group_of(name)
        if group is not None and name.startswith("spare_flop_"):
            flops[group] = (int(x), int(y))
        elif group is None and not PHYSICAL.match(master) and not master.startswith("thin_tile"):
            cells.append((int(x), int(y)))
    if len(flops) < 2:
        return None, 0
    worst = {group: 0 for group in flops}
    for x, y in cells:
        distances = sorted((abs(x - fx) + abs(y - fy), group) for group, (fx, fy) in flops.items())
        nearest, second = distances[0], distances[1]
        worst[nearest[1]] = max(worst[nearest[1]], second[0])
        for group in worst:
            if group != nearest[1]:
                worst[group] = max(worst[group], nearest[0])
    group = max(worst, key=lambda key: (worst[key], key))
    return group, worst[group]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--group", help="two digits; the furthest-reaching group where not given")
    arguments = parser.parse_args()

    with open(arguments.def_file) as file:
        text = file.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    components = re.search(r"^(\s*COMPONENTS\s+)(\d+)(\s*;)(.*?)(^\s*END\s+COMPONENTS)", text, re.M | re.S)
    nets = re.search(r"^(\s*NETS\s+)(\d+)(\s*;)(.*?)(^\s*END\s+NETS)", text, re.M | re.S)
    if not units or not components or not nets:
        print(f"no UNITS, COMPONENTS or NETS section in {arguments.def_file}")
        return 1

    group = arguments.group
    if group is None:
        group, reach = furthest_group(COMPONENT.findall(components[4]))
        if group is None:
            print(f"{arguments.def_file} has fewer than two spare flip-flops")
            return 1
        print(f"group g{group} leaves a cell {reach / int(units[1]):.2f} um from the nearest other spare flop")

    dropped = set()

    def drop_component(match):
        if group_of(match[1]) == group:
            dropped.add(match[1])
            return ""
        return match[0]

    component_body = COMPONENT.sub(drop_component, components[4])
    if not dropped:
        print(f"no instance of group g{group} in {arguments.def_file}")
        return 1

    pins_dropped = 0
    nets_dropped = 0
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def drop_pins(match):
        nonlocal pins_dropped, nets_dropped
        statement = match[0]
        head, _, tail = statement.partition("+")
        kept = []
        for reference in pin.finditer(head):
            if reference[1] in dropped:
                pins_dropped += 1
            else:
                kept.append(reference[0])
        if len(kept) == len(pin.findall(head)):
            return statement
        if not kept:
            nets_dropped += 1
            return ""
        name = re.match(r"\s*-\s+\S+", head)[0]
        return f"{name} {' '.join(kept)}" + (f" +{tail}" if tail else " ;\n")

    net_body = re.sub(r"^\s*-\s.*?;\s*\n", drop_pins, nets[4], flags=re.M | re.S)
    text = (text[:components.start()] + components[1] + str(int(components[2]) - len(dropped)) + components[3]
            + component_body + components[5] + text[components.end():nets.start()]
            + nets[1] + str(int(nets[2]) - nets_dropped) + nets[3] + net_body + nets[5] + text[nets.end():])
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"{arguments.output}: group g{group} dropped ({len(dropped)} instances, {pins_dropped} net pins, "
          f"{nets_dropped} nets left without pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
