#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TILE, TOP = "thin_tile", "merlot_aoi"
TOP_LAYER = {TILE: 6, TOP: 7}
TILE_PIN_LAYER = "M5"
MOST_ASPECT = 1.25
WIDEST_CHANNEL_UM = 10.0
CHAINS = {TILE: 4, TOP: 8}
NORTH_ROW, SOUTH_ROW = [0, 1, 2, 3], [4, 5, 6, 7]
SUPPLY_USES = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        with open(path, errors="replace") as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path}: {error.strerror}") from None


def read_config(path):
    values = {}
    text = read_text(path, "flow settings").replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_]\w*)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            values[match[1]] = match[2]

    def expand(value, depth=0):
        def one(match):
            name = match[1] or match[2]
            found = values.get(name, os.environ.get(name))
            return match[0] if found is None or depth > 8 else expand(found, depth + 1)
        return re.sub(r"\$\((\w+)\)|\$\{(\w+)\}", one, value)

    return {name: expand(value) for name, value in values.items()}


def read_lefs(paths):
    sizes, classes, sites, outputs = {}, {}, {}, {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, width, height in re.findall(r"^\s*SITE\s+(\S+)\s.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sites.setdefault(name, (float(width), float(height)))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
            classes[name] = " ".join(kind[1].split()) if kind else ""
            outputs[name] = {pin for pin, text in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", body, re.M | re.S)
                             if re.search(r"\bDIRECTION\s+OUTPUT\b", text)}
    return sizes, classes, sites, outputs


def sections(text):
    found = {}
    for name, body in re.findall(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        found[name] = [" ".join(part.split()) for part in body.split(";") if part.strip()]
    return found


def transform(rect, origin, orient):
    (x1, y1), (x2, y2) = rect
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(x, y) for x, y in ((x1, y1), (x2, y2))]
    xs, ys = [origin[0] + x for x, _ in corners], [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


class Layout:
    def __init__(self, path):
        text = read_text(path, "placed DEF")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        if not (units and die and design):
            raise Unreadable(f"{path} has no DESIGN, UNITS or DIEAREA: not a DEF")
        self.design, self.dbu = design[1], int(units[1])
        points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
        self.die = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
        self.rows = [(site, int(x), int(y), int(across), int(up)) for site, x, y, across, up in
                     re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M)]
        parts = sections(text)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in parts:
                raise Unreadable(f"{path} has no {name} section")
        self.components = {}
        for line in parts["COMPONENTS"]:
            match = re.match(r"-\s+(\S+)\s+(\S+)", line)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match:
                self.components[match[1]] = (match[2], (int(place[1]), int(place[2]), place[3]) if place else None)
        self.pins = {}
        for line in parts["PINS"]:
            name = re.match(r"-\s+(\S+)", line)
            if not name:
                continue
            use = re.search(r"\+\s+USE\s+(\w+)", line)
            shapes = []
            for port in re.split(r"\+\s+PORT\b", line)[1:] or [line]:
                layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                for layer, x1, y1, x2, y2 in layers:
                    rect = ((int(x1), int(y1)), (int(x2), int(y2)))
                    shapes.append((layer, transform(rect, (int(place[1]), int(place[2])), place[3]) if place else None))
            self.pins[name[1]] = (use[1] if use else "SIGNAL", shapes)
        self.nets = {}
        for line in parts["NETS"]:
            match = re.match(r"-\s+(\S+)(.*?)(?:\s\+|$)", line)
            if match:
                self.nets[match[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match[2])

    def um(self, value):
        return value / self.dbu


class Verdict:
    def __init__(self):
        self.failed = 0

    def judge(self, name, good, text):
        print(f"{'pass' if good else 'FAIL'} {name}: {text}")
        self.failed += not good


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else None


def check_utilization(layout, config, sizes, classes, sites, verdict, args):
    target = args.utilization
    if target is None and "CORE_UTILIZATION" in config:
        target = float(config["CORE_UTILIZATION"])
    unknown = sorted({row[0] for row in layout.rows if row[0] not in sites})
    if unknown or not layout.rows:
        return verdict.judge("utilization", False, f"no LEF size for the site {unknown[0]}" if unknown else "the DEF has no rows")

    # the core is the rows' outline, since rows are cut under macros
    ends = [(layout.um(x), layout.um(y), layout.um(x) + across * sites[site][0], layout.um(y) + up * sites[site][1])
            for site, x, y, across, up in layout.rows]
    core = (max(end[2] for end in ends) - min(end[0] for end in ends)) * (max(end[3] for end in ends) - min(end[1] for end in ends))
    used, missing = 0.0, set()
    for master, _ in layout.components.values():
        if classes.get(master, "").startswith(("CORE SPACER", "BLOCK")) or re.match(r"(FILLER|DECAP)", master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    if missing:
        return verdict.judge("utilization", False, f"no LEF size for {', '.join(sorted(missing)[:5])}; give it with --lef")
    percent = 100 * used / core
    if target is None:
        return print(f"note utilization: {percent:.1f}% of the core; config.mk sets no CORE_UTILIZATION, so no target is judged")
    low, high = target - args.below, target + args.above
    verdict.judge("utilization", low <= percent <= high, f"{percent:.1f}% of the core, target {target:g}% (from {low:g} to {high:g})")


def check_layers(layout, config, verdict):
    limit = TOP_LAYER[layout.design]
    setting = config.get("MAX_ROUTING_LAYER")
    number = layer_number(setting)
    verdict.judge("routing_layer", number is not None and number <= limit,
                  f"MAX_ROUTING_LAYER is {setting or 'unset'} (M{limit} at most)")
    high = sorted(name for name, (use, shapes) in layout.pins.items()
                  if use not in SUPPLY_USES and any((layer_number(layer) or 0) > limit for layer, _ in shapes))
    verdict.judge("pin_layers", not high, f"signal pins above M{limit}: {', '.join(high[:5])}" if high else f"every signal pin is on M{limit} or below")


def check_tile(layout, verdict):
    x1, y1, x2, y2 = layout.die
    width, height = layout.um(x2 - x1), layout.um(y2 - y1)
    aspect = max(width, height) / min(width, height) if min(width, height) > 0 else float("inf")
    verdict.judge("aspect", aspect <= MOST_ASPECT, f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f} ({MOST_ASPECT} at most)")

    signals = {name: shapes for name, (use, shapes) in layout.pins.items() if use not in SUPPLY_USES}
    unplaced = sorted(name for name, shapes in signals.items() if not shapes or any(rect is None for _, rect in shapes))
    off_layer = sorted(name for name, shapes in signals.items() if any(layer != TILE_PIN_LAYER for layer, _ in shapes))
    off_edge = sorted(name for name, shapes in signals.items() if shapes and all(rect for _, rect in shapes)
                      and not any(rect[1] <= y1 for _, rect in shapes))
    verdict.judge("pins_placed", bool(signals) and not unplaced,
                  f"signal pins without a placed shape: {', '.join(unplaced[:5])}" if unplaced else f"{len(signals)} signal pins placed")
    verdict.judge("pins_layer", not off_layer,
                  f"signal pins off {TILE_PIN_LAYER}: {', '.join(off_layer[:5])}" if off_layer else f"every signal pin is on {TILE_PIN_LAYER}")
    verdict.judge("pins_edge", not off_edge,
                  f"signal pins off the south (spine) edge: {', '.join(off_edge[:5])}" if off_edge else "every signal pin is on the south (spine) edge")

    def spans(prefixes):
        return [(rect[0], rect[2], name) for name, shapes in signals.items() if name.startswith(prefixes) for _, rect in shapes if rect]

    feeder, records = spans(("strip_", "cfg_")), spans(("rec_",))
    if not feeder or not records:
        return verdict.judge("pin_order", False, "the DEF lacks strip_*, cfg_* or rec_* pins")
    east = max(feeder)
    west = min(records)
    verdict.judge("pin_order", east[1] < west[0],
                  f"strip and configuration pins end at x = {layout.um(east[1]):.3f} um ({east[2]}), record pins start at {layout.um(west[0]):.3f} um ({west[2]})")


def size_of(layout, sizes, master, orient):
    width, height = sizes[master]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def tile_index(name):
    match = re.search(r"(\d+)\D*$", name)
    return int(match[1]) if match else None


def check_top(layout, sizes, verdict):
    if TILE not in sizes:
        return verdict.judge("tiles", False, f"no LEF size for {TILE}; give its LEF with --lef")

    # tiles keep the rtl's names and are told apart by the index in them
    found = {}
    for name, (master, place) in layout.components.items():
        if master == TILE:
            found.setdefault(tile_index(name), []).append(name)
    expected = NORTH_ROW + SOUTH_ROW
    problems = [f"no tile {index}" for index in expected if index not in found]
    problems += [f"{' and '.join(names)} share index {index}" for index, names in found.items() if len(names) > 1]
    problems += [f"{names[0]} has no index in 0 to 7" for index, names in found.items() if index not in expected]
    problems += [f"{found[index][0]} is not placed" for index in expected if index in found and not layout.components[found[index][0]][1]]
    verdict.judge("tiles", not problems, "; ".join(problems) if problems else f"{len(found)} tiles placed, "
                  f"{found[0][0]} to {found[7][0]}")
    if problems:
        return
    name = {index: found[index][0] for index in expected}
    tiles = {index: layout.components[name[index]][1] for index in expected}
    wrong = [f"{name[index]} {tiles[index][2]}" for index in NORTH_ROW if tiles[index][2] != "N"]
    wrong += [f"{name[index]} {tiles[index][2]}" for index in SOUTH_ROW if tiles[index][2] != "FS"]
    verdict.judge("orientation", not wrong, "north row R0 and south row MX" if not wrong else f"wrong orientation: {', '.join(wrong)} (R0 is N, MX is FS)")
    north = min(tiles[index][1] for index in NORTH_ROW)
    south_top = max(tiles[index][1] + size_of(layout, sizes, TILE, tiles[index][2])[1] * layout.dbu for index in SOUTH_ROW)
    verdict.judge("rows", north >= south_top, f"the north row starts {layout.um(north - south_top):.2f} um above the south row's top")
    for label, row in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        ys = {tiles[index][1] for index in row}
        ordered = sorted(row, key=lambda index: tiles[index][0])
        gaps = []
        for west, east in zip(ordered, ordered[1:]):
            width = size_of(layout, sizes, TILE, tiles[west][2])[0]
            gaps.append(layout.um(tiles[east][0] - tiles[west][0]) - width)
        good = len(ys) == 1 and ordered == row and all(0 <= gap <= WIDEST_CHANNEL_UM for gap in gaps)
        verdict.judge(f"channels/{label}", good, f"{', '.join(name[index] for index in ordered)} west to east, channels "
                      f"{', '.join(f'{gap:.2f}' for gap in gaps)} um ({WIDEST_CHANNEL_UM:g} at most)" + ("" if len(ys) == 1 else ", not in one line"))


def check_chains(layout, outputs, verdict):
    count = CHAINS[layout.design]
    net_of = {pin: net for net, connections in layout.nets.items() for instance, pin in connections if instance == "PIN"}
    for way in ("scan_in", "scan_out"):
        problems = []
        for index in range(count):
            port = f"{way}[{index}]"
            if port not in layout.pins:
                problems.append(f"{port} is no port")
                continue
            cells = [(instance, pin, layout.components.get(instance, ("",))[0]) for instance, pin in layout.nets.get(net_of.get(port), []) if instance != "PIN"]
            drivers = [master for _, pin, master in cells if pin in outputs.get(master, ())]
            if way == "scan_in" and not [pin for _, pin, master in cells if pin not in outputs.get(master, ())]:
                problems.append(f"{port} reaches no cell input")
            elif way == "scan_out" and (not drivers or any(master.startswith("TIE") for master in drivers)):
                problems.append(f"{port} is driven by {drivers[0]}" if drivers else f"{port} has no driver")
        verdict.judge(f"chains/{way}", not problems, "; ".join(problems[:4]) if problems else f"all {count} connected")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and its flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--lef", action="append", default=[], help="a LEF beside the kit's, such as a hardened block's")
    parser.add_argument("--utilization", type=float, help="target in percent, in place of CORE_UTILIZATION")
    parser.add_argument("--below", type=float, default=5.0, help="points under the target that pass")
    parser.add_argument("--above", type=float, default=15.0, help="points over the target that pass; scan and repair add area after sizing")
    args = parser.parse_args()
    try:
        config = read_config(args.config)
        layout = Layout(args.def_file)
        if layout.design not in (TILE, TOP):
            raise Unreadable(f"{args.def_file} holds {layout.design}, neither {TILE} nor {TOP}")
        if config.get("DESIGN_NAME") != layout.design:
            raise Unreadable(f"{args.config} is for {config.get('DESIGN_NAME')}, the DEF for {layout.design}")
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*.lef")))
        if not lefs:
            raise Unreadable(f"no cell LEF in {platform}")
        lefs += args.lef + [word for word in config.get("ADDITIONAL_LEFS", "").split() if "$" not in word and word not in args.lef]
        sizes, classes, sites, outputs = read_lefs(lefs)
    except Unreadable as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        return 2

    verdict = Verdict()
    print(f"{layout.design}: {args.def_file}")
    check_utilization(layout, config, sizes, classes, sites, verdict, args)
    check_layers(layout, config, verdict)
    if layout.design == TILE:
        check_tile(layout, verdict)
    else:
        check_top(layout, sizes, verdict)
    check_chains(layout, outputs, verdict)
    print(f"FLOORPLAN CHECK {'FAIL' if verdict.failed else 'PASS'}: {verdict.failed} failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
