#!/usr/bin/env python3
"""Horizontal wires across the top's spine per gcell column, by net class.

The classes come from the structure of the feeders' group selection, the logic in the fan-in of
each feeder's beat pixel registers back to registers, tiles and ports. A net's support is the set
of registers, tiles and ports that reach it through logic alone. The index of feeder k at level i
is its position register bit i and its offset register bit i in the row slot. A net is
  read-slot bit    driven by one read-slot register, through buffers or inverters at most;
  decoded enable   in a group selection, reaches no read-slot register and index bits of two or
                   more levels of a feeder;
  select           in a group selection, reaches no read-slot register and index bits of one
                   level of a feeder;
  partial result   in a group selection, reaches read-slot registers through logic (the OR trees
                   of a decode, or the partial results of a selection tree);
  other            any other net, the index counters' own logic among them.
With --netlist-check the script reads only the connectivity and fails when a decoded enable is
found, when a gate of a selection reads slot data beside selects of two or more levels, or when no
selection logic is found at all.
"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
POSITION = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.position\[(\d+)\]")
OFFSET = re.compile(r"u_row_assembler\.offset_n\[(\d+)\]")
SLOT = re.compile(r"u_row_assembler\.pixels_n\[(\d+)\]")
BEAT = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.pixels_n\[(\d+)\]")
OFFSET_BITS = 7
HORIZONTAL = ("M2", "M4", "M6")
CLASSES = ("decoded enable", "select", "read-slot bit", "partial result", "other")


def read_nets(path):
    """Drivers and inputs of each instance, and the driver of each net."""
    insts = {}
    driver = {}
    current = None
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "B" and len(fields) == 4:
                name, direction, net = fields[1:]
                if direction == "INPUT":
                    driver[net] = ("port", name)
            elif kind == "I" and len(fields) == 4:
                name, master, mtype = fields[1:]
                current = {"name": name.replace("\\", ""), "master": master, "type": mtype,
                           "inputs": [], "outputs": []}
                insts[name] = current
            elif kind == "P" and len(fields) == 4 and current is not None:
                pin, direction, net = fields[1:]
                if direction == "OUTPUT":
                    current["outputs"].append(net)
                    driver[net] = ("inst", current["name"])
                elif direction == "INPUT":
                    current["inputs"].append(net)
                else:
                    sys.exit(f"{path}:{number}: pin of direction {direction}: {line.strip()}")
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not insts:
        sys.exit(f"{path}: no instances")
    by_name = {inst["name"]: inst for inst in insts.values()}
    return by_name, driver


def source_tag(inst):
    """What a register or tile contributes to a support: ('slot', n), ('index', k, i) or None."""
    name = inst["name"]
    found = SLOT.search(name)
    if found:
        return ("slot", int(found.group(1)))
    found = POSITION.search(name)
    if found:
        return ("index", int(found.group(1)), int(found.group(2)))
    found = OFFSET.search(name)
    if found:
        bit = int(found.group(1))
        return ("index", bit // OFFSET_BITS, bit % OFFSET_BITS)
    return None


def is_source(inst):
    return inst["type"] == "BLOCK" or SEQUENTIAL.match(inst["master"]) is not None


def support_is_slot(support):
    slots, index, logic = support
    return len(slots) == 1 and not logic and not index


def classify(insts, driver):
    """Class of every net."""
    support = {}
    depth = {}

    def reach(net):
        # (slot registers up to 2, index tags, logic seen) reaching the net
        if net in support:
            return support[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in support:
                stack.pop()
                continue
            source = driver.get(top)
            if source is None or source[0] == "port":
                support[top] = (frozenset(), frozenset(), False)
                stack.pop()
                continue
            inst = insts[source[1]]
            if is_source(inst):
                tag = source_tag(inst)
                slots = frozenset([tag[1]]) if tag and tag[0] == "slot" else frozenset()
                index = frozenset([tag[1:]]) if tag and tag[0] == "index" else frozenset()
                support[top] = (slots, index, False)
                stack.pop()
                continue
            missing = [n for n in inst["inputs"] if n not in support]
            if missing:
                if depth.get(top):
                    sys.exit(f"combinational loop through {inst['name']}")
                depth[top] = True
                stack.extend(missing)
                continue
            slots, index, logic = set(), set(), False
            buffer = re.match(r"^(BUF|INV|HB)", inst["master"]) is not None and len(inst["inputs"]) == 1
            for n in inst["inputs"]:
                s, i, l = support[n]
                slots |= s
                index |= i
                logic |= l
            if len(slots) > 2:
                slots = set(sorted(slots)[:2])
            support[top] = (frozenset(slots), frozenset(index), logic or not buffer)
            stack.pop()
        return support[net]

    # the group selections: the fan-in of the beat pixel registers, through logic alone
    selection = set()
    stack = [net for inst in insts.values() if BEAT.search(inst["name"]) for net in inst["inputs"]]
    if not stack:
        sys.exit("no beat pixel register of a feeder found")
    while stack:
        net = stack.pop()
        if net in selection:
            continue
        selection.add(net)
        source = driver.get(net)
        if source and source[0] == "inst" and not is_source(insts[source[1]]):
            stack.extend(insts[source[1]]["inputs"])

    # gates of a selection that read select inputs of two or more levels decode inside the cell
    # when they also read a slot bit or two partial results; one that reads a single partial
    # result only gates it, as the tree's ends beside the zero groups do
    decoding = []
    gating = []
    for inst in insts.values():
        if is_source(inst) or not any(net in selection for net in inst["outputs"]):
            continue
        controls = [reach(net) for net in inst["inputs"] if not reach(net)[0]]
        data = [net for net in inst["inputs"] if reach(net)[0]]
        levels = collections.defaultdict(set)
        for slots, index, logic in controls:
            for feeder, level in index:
                levels[feeder].add(level)
        if data and max((len(value) for value in levels.values()), default=0) >= 2:
            if len(set(data)) == 1 and not support_is_slot(reach(data[0])):
                gating.append(inst["name"])
            else:
                decoding.append(inst["name"])

    classes = {}
    for net in driver:
        if net not in selection:
            classes[net] = "read-slot bit" if support_is_slot(reach(net)) else "other"
            continue
        slots, index, logic = reach(net)
        levels = collections.defaultdict(set)
        for feeder, level in index:
            levels[feeder].add(level)
        widest = max((len(value) for value in levels.values()), default=0)
        if support_is_slot((slots, index, logic)):
            classes[net] = "read-slot bit"
        elif slots:
            classes[net] = "partial result"
        elif widest >= 2:
            classes[net] = "decoded enable"
        elif widest == 1:
            classes[net] = "select"
        else:
            classes[net] = "other"
    return classes, decoding, gating


def read_guides(path):
    """Horizontal guide boxes of each net."""
    boxes = collections.defaultdict(list)
    net = None
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif fields == ["("] or fields == [")"]:
                continue
            elif len(fields) == 5 and net is not None:
                boxes[net].append((*map(int, fields[:4]), fields[4]))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not boxes:
        sys.exit(f"{path}: no guide boxes")
    return boxes


def spine(def_path, tile_master):
    with open(def_path) as design:
        text = design.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    ys = sorted({int(y) for y in re.findall(
        r"- \S+ " + tile_master + r" .*?\+ (?:PLACED|FIRM|FIXED) \( \d+ (\d+) \)", text)})
    if len(ys) != 2:
        sys.exit(f"{def_path}: expected two rows of tiles, found rows at {ys}")
    return dbu, ys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--nets", required=True, help="connectivity written by flow/scripts/net_dump.tcl")
    parser.add_argument("--netlist-check", action="store_true")
    parser.add_argument("--guide")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tile-lef")
    parser.add_argument("--tile-master", default="thin_tile")
    parser.add_argument("--step", type=float, default=5.0, help="columns are listed every STEP microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    insts, driver = read_nets(args.nets)
    classes, decoding, gating = classify(insts, driver)
    counts = collections.Counter(classes.values())
    lines = ["nets by class: " + ", ".join(f"{name} {counts[name]}" for name in CLASSES),
             f"gates that read slot data and selects of two or more levels: {len(decoding)}, "
             f"gates that gate one partial result by selects of two or more levels: {len(gating)}"]

    if args.netlist_check:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        if decoding:
            sys.exit(f"FAIL netlist check: {len(decoding)} gates decode two or more levels, for example {sorted(decoding)[:5]}")
        if counts["partial result"] == 0 or counts["select"] == 0:
            sys.exit("FAIL netlist check: no group selection logic found")
        if counts["decoded enable"]:
            examples = sorted(net for net, name in classes.items() if name == "decoded enable")[:5]
            sys.exit(f"FAIL netlist check: {counts['decoded enable']} decoded enables, for example {examples}")
        print("PASS netlist check: every select of the group selection reads one index level")
        return

    if not (args.guide and args.def_file and args.tile_lef):
        sys.exit("--guide, --def and --tile-lef are needed for crossing counts")
    dbu, (south, north) = spine(args.def_file, args.tile_master)
    with open(args.tile_lef) as lef:
        height = round(float(re.search(r"SIZE [\d.]+ BY ([\d.]+)", lef.read()).group(1)) * dbu)
    y_low, y_high = south + height, north
    guides = read_guides(args.guide)
    gcell = min(x1 - x0 for boxes in guides.values() for x0, y0, x1, y1, layer in boxes)

    crossings = collections.defaultdict(collections.Counter)
    for net, boxes in guides.items():
        name = classes.get(net, "other")
        for x0, y0, x1, y1, layer in boxes:
            if layer in HORIZONTAL and y1 - y0 == gcell and x1 - x0 > gcell and y0 >= y_low and y1 <= y_high:
                for column in range(x0 // gcell, x1 // gcell - 1):
                    crossings[column][name] += 1
    columns = sorted(crossings)
    totals = {column: sum(crossings[column].values()) for column in columns}
    peak = max(columns, key=lambda column: totals[column])
    lines.append(f"spine from y {y_low / dbu:.2f} to {y_high / dbu:.2f} um, gcell {gcell / dbu:.2f} um; "
                 "horizontal guide wires (M2, M4, M6) across the east edge of each gcell column")
    header = f"{'x (um)':>8} {'total':>6} " + " ".join(f"{name:>15}" for name in CLASSES)
    lines.append(header)
    step = max(1, round(args.step * dbu / gcell))
    shown = set(columns[::step]) | {peak}
    for column in columns:
        if column in shown:
            x = (column + 1) * gcell / dbu
            lines.append(f"{x:8.2f} {totals[column]:6d} " + " ".join(f"{crossings[column][name]:15d}" for name in CLASSES)
                         + ("   peak" if column == peak else ""))
    share = {name: crossings[peak][name] / totals[peak] for name in CLASSES}
    lines.append(f"peak {totals[peak]} at x = {(peak + 1) * gcell / dbu:.2f} um: "
                 + ", ".join(f"{name} {100 * share[name]:.0f}%" for name in CLASSES))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
