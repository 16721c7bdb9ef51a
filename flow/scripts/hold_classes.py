#!/usr/bin/env python3
"""Hold buffers of a netlist by the group that launches and the group that captures, with power."""
import argparse
import collections
import re
import sys

GROUPS = (
    (r"^g_strip\[(\d)\]\.u_tile$", "tile"),
    (r"^u_record_merge\.g_column\[\d\]\.u_column\.g_tile\[\d\]\.g_entry\[\d\]\.", "relay entries"),
    (r"^u_record_merge\.g_column\[\d\]\.u_column\.g_tile\[\d\]\.record_waiting", "waiting slots"),
    (r"^u_record_merge\.g_column\[\d\]\.u_column\.", "record groups other"),
    (r"^u_record_merge\.", "merge east end"),
    (r"^u_row_assembler\.fill_pixels\[", "fill slot"),
    (r"^u_row_assembler\.pixels_n\[", "read slot"),
    (r"^u_row_assembler\.", "row slots other"),
    (r"^g_strip\[\d\]\.u_feeder\.", "feeders"),
    (r"^u_cfg_regs\.", "configuration"),
    (r"^u_ingest\.", "ingest"),
    (r"^u_reset_sync\.", "reset sync"),
)
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN")


def group(name):
    name = name.replace("\\", "")
    for pattern, label in GROUPS:
        if re.search(pattern, name):
            return label
    return "other"


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.strip()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, nets in pins.items():
            # a tile's bus pins connect a list of nets
            output = pin in OUTPUTS or (master == "thin_tile" and pin.startswith(("rec_valid", "rec_data", "strip_ready", "scan_out")))
            for net in nets.strip("{}").split(","):
                net = net.strip()
                if output:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return cells, driver, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances", help="power by instance, tab separated, total in watts last")
    arguments = parser.parse_args()

    cells, driver, loads = read_netlist(arguments.netlist)
    power = {}
    with open(arguments.instances) as file:
        next(file)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = float(fields[-1])
    hold = [name for name in cells if re.match(r"hold\d+$", name)]
    if not hold:
        print("no hold buffer in", arguments.netlist)
        return 1

    # each chain from its first buffer to the registers it ends at
    def ends(net, depth=0):
        found = []
        for name, pin in loads.get(net, []):
            if name in hold_set and depth < 100:
                found += ends(cells[name][1]["Y"], depth + 1)
            else:
                found.append(name)
        return found

    def chain(net, depth=0):
        members = []
        for name, pin in loads.get(net, []):
            if name in hold_set and depth < 100:
                members.append(name)
                members += chain(cells[name][1]["Y"], depth + 1)
        return members

    hold_set = set(hold)
    classes = collections.defaultdict(lambda: [0, 0.0])
    missing = 0
    for name in hold:
        source = driver.get(cells[name][1]["A"])
        if source and source[0] in hold_set:
            continue
        launch = group(source[0]) if source else "port"
        members = [name] + chain(cells[name][1]["Y"])
        captures = collections.Counter(group(end) for end in ends(cells[name][1]["Y"]))
        capture = captures.most_common(1)[0][0] if captures else "none"
        for member in members:
            if member not in power:
                missing += 1
        classes[(launch, capture)][0] += len(members)
        classes[(launch, capture)][1] += sum(power.get(member, 0.0) for member in members)
    if missing:
        print(f"{missing} hold buffers have no power figure")
        return 1

    total = sum(count for count, _ in classes.values())
    watts = sum(value for _, value in classes.values())
    print(f"hold buffers {total}, {watts * 1e3:.3f} mW")
    print(f"{'launch':22} {'capture':22} {'buffers':>8} {'mW':>8}")
    for (launch, capture), (count, value) in sorted(classes.items(), key=lambda item: -item[1][0]):
        print(f"{launch:22} {capture:22} {count:8d} {value * 1e3:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
