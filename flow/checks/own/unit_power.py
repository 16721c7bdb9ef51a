import argparse
import collections
import pathlib
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
LIMIT_PCT = 1.0

# shifting lines, or tap registers and ring words, and the queue's entries with or without their own gates
REGISTER_PARTS = (
    (re.compile(r"g_stage\[(\d+)\]\.u_stage\.line\["), "stage {}", "line registers"),
    (re.compile(r"g_stage\[(\d+)\]\.u_stage\.line_(near|far)\["), "stage {}", "tap registers"),
    (re.compile(r"g_stage\[(\d+)\]\.u_stage\.u_ring\."), "stage {}", "ring words"),
    (re.compile(r"g_stage\[(\d+)\]\.u_stage\.result\["), "stage {}", "result registers"),
    (re.compile(r"u_classify\.line\["), "classifier", "line registers"),
    (re.compile(r"u_classify\.line_(near|middle|far)\["), "classifier", "tap registers"),
    (re.compile(r"u_classify\.u_(lower|upper)_ring\."), "classifier", "ring words"),
    (re.compile(r"u_classify\."), "classifier", "other registers"),
    (re.compile(r"u_queue\.(g_)?entry\["), "queue", "entries"),
    (re.compile(r"u_queue\."), "queue", "other registers"),
    (re.compile(r"u_ctrl\."), "control", "registers"),
    (re.compile(r"u_ring_index\."), "control", "ring index"),
)
UNITS = [f"stage {stage}" for stage in range(1, 8)] + ["classifier", "queue", "control"]
COLUMNS = ("clock pins", "data", "logic", "clock tree", "total")


class Failure(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    return path.read_text().splitlines()


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path} line {line_number}: '{text}' is not a number") from None


# cells and connections of the reference tile, as the session wrote them
def read_cells(path):
    lines = read_lines(path)
    cells = {}
    pins = collections.defaultdict(list)
    tile = None
    current = None
    ended = None
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if ended is not None:
            raise Failure(f"{path} line {line_number}: text after the end line")
        if fields[0] == "tile" and len(fields) == 2 and tile is None:
            tile = fields[1]
        elif fields[0] == "cell" and len(fields) == 4 and fields[3] in ("register", "clock_gate", "clock", "logic"):
            current = fields[1]
            if current in cells:
                raise Failure(f"{path} line {line_number}: cell {current} given twice")
            cells[current] = (fields[2], fields[3])
        elif fields[0] == "pin" and len(fields) == 5 and current is not None \
                and fields[2] in ("input", "output", "bidirect") and fields[4] in ("0", "1"):
            pins[current].append((fields[1], fields[2], fields[3], fields[4] == "1"))
        elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            ended = int(fields[1])
        else:
            raise Failure(f"{path} line {line_number}: unparsed line '{line}'")
    if tile is None or ended is None:
        raise Failure(f"{path} has no {'tile' if tile is None else 'end'} line, so it is cut short")
    if ended != len(cells):
        raise Failure(f"{path} lists {len(cells)} cells, its end line says {ended}")
    return tile, cells, pins


# power of every leaf cell and activity of every register clock pin, of one pass
def read_power(path):
    lines = read_lines(path)
    power = {}
    clock_pins = {}
    ended = None
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if ended is not None:
            raise Failure(f"{path} line {line_number}: text after the end line")
        if fields[0] == "instance" and len(fields) == 6:
            power[fields[1]] = tuple(number(text, path, line_number) for text in fields[2:])
        elif fields[0] == "clock_pin" and len(fields) == 5:
            clock_pins[fields[1]] = (number(fields[2], path, line_number), number(fields[3], path, line_number),
                                     fields[4])
        elif fields[0] == "end" and len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
            ended = (int(fields[1]), int(fields[2]))
        else:
            raise Failure(f"{path} line {line_number}: unparsed line '{line}'")
    if ended is None:
        raise Failure(f"{path} has no end line, so it is cut short")
    if ended != (len(power), len(clock_pins)):
        raise Failure(f"{path} lists {len(power)} cells and {len(clock_pins)} clock pins, its end line says "
                      f"{ended[0]} and {ended[1]}")
    return power, clock_pins


# group rows and the rows of hierarchical instances of a power report
def read_report(path):
    groups = {}
    instances = {}
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) >= 5 and words[0] in CELL_GROUPS + ("Total",):
            groups[words[0]] = tuple(number(text, path, line_number) for text in words[1:5])
        elif len(words) == 5 and re.fullmatch(r"[-+.\deE]+", words[0]):
            instances[words[4].replace("\\", "")] = tuple(number(text, path, line_number) for text in words[:4])
    if set(groups) != set(CELL_GROUPS + ("Total",)):
        raise Failure(f"{path} has no group table")
    return groups, instances


def register_part(name):
    for pattern, unit, part in REGISTER_PARTS:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups()), part
    return None


# each logic cell goes to the unit whose registers its output reaches before the next register, and
# where it reaches several, to the one with the most; cells that reach only ports go by the registers
# that feed them
def assign_logic(cells, pins, unit_of):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for cell, connections in pins.items():
        for port, direction, net, clock in connections:
            if net == "-" or clock:
                continue
            if direction == "output":
                drivers[net].append(cell)
            else:
                loads[net].append(cell)

    def neighbours(cell, forward):
        nets = [net for port, direction, net, clock in pins[cell]
                if net != "-" and not clock and (direction == "output") == forward]
        return [other for net in nets for other in (loads if forward else drivers)[net]]

    def cone(start, forward):
        reached = set()
        seen = {start}
        stack = [start]
        while stack:
            for other in neighbours(stack.pop(), forward):
                if other in seen:
                    continue
                seen.add(other)
                kind = cells[other][1]
                if kind == "logic":
                    stack.append(other)
                elif kind in ("register", "clock_gate"):
                    reached.add(other)
        return reached

    # the root clock gate's enable is the control's
    def majority(reached):
        counts = collections.Counter("control" if cells[cell][1] == "clock_gate" else unit_of[cell]
                                     for cell in reached)
        return max(UNITS, key=lambda unit: (counts[unit], -UNITS.index(unit))) if counts else None

    assigned = {}
    for cell, (reference, kind) in cells.items():
        if kind != "logic":
            continue
        unit = majority(cone(cell, True)) or majority(cone(cell, False))
        assigned[cell] = unit or "other"
    return assigned


def gated_registers(cells, pins):
    clock_loads = collections.defaultdict(list)
    for cell, connections in pins.items():
        for port, direction, net, clock in connections:
            if clock and direction != "output":
                clock_loads[net].append(cell)
    gated = set()
    stack = [net for cell, (reference, kind) in cells.items() if kind == "clock_gate"
             for port, direction, net, clock in pins[cell] if clock and direction == "output"]
    while stack:
        for cell in clock_loads[stack.pop()]:
            if cells[cell][1] == "register":
                gated.add(cell)
            elif cells[cell][1] == "clock":
                stack.extend(net for port, direction, net, clock in pins[cell] if direction == "output")
    return gated


def percent(value, reference):
    return 100 * (value - reference) / reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path)
    parser.add_argument("--session", type=pathlib.Path, required=True)
    parser.add_argument("--tile-totals", type=pathlib.Path, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--table", type=pathlib.Path)
    arguments = parser.parse_args()

    tile, cells, pins = read_cells(arguments.run / "tile_cells.txt")
    workload, workload_clocks = read_power(arguments.run / "workload.power.txt")
    zeroed, zeroed_clocks = read_power(arguments.run / "clock_only.power.txt")
    session_groups, _ = read_report(arguments.session)
    _, session_tiles = read_report(arguments.tile_totals)
    zeroed_groups, _ = read_report(arguments.run / "clock_only.session")
    workload_groups, _ = read_report(arguments.run / "workload.session")

    # units of registers and clock cells by name and kind, of logic by connection
    unit_of = {}
    part_of = {}
    unassigned = []
    for cell, (reference, kind) in cells.items():
        if kind == "register":
            found = register_part(cell)
            if found is None:
                unassigned.append(cell)
                continue
            unit_of[cell], part_of[cell] = found
        elif kind in ("clock", "clock_gate"):
            unit_of[cell] = "clock tree"
            part_of[cell] = "clock gates" if kind == "clock_gate" else "buffers and inverters"
    if unassigned:
        raise Failure(f"{len(unassigned)} registers in no unit, e.g. {', '.join(sorted(unassigned)[:5])}")
    for cell, unit in assign_logic(cells, pins, unit_of).items():
        unit_of[cell] = unit
        part_of[cell] = "logic" if unit != "other" else "cells"
    missing = sorted(set(cells) - set(unit_of))
    if missing:
        raise Failure(f"{len(missing)} cells in no unit, e.g. {', '.join(missing[:5])}")
    gated = gated_registers(cells, pins)

    # every tile has the reference tile's cells
    tiles = sorted(session_tiles)
    if tile not in tiles:
        raise Failure(f"{arguments.tile_totals} has no row for {tile}")
    for name in set(workload) | set(zeroed):
        if name not in workload or name not in zeroed:
            raise Failure(f"cell {name} is in one pass only")
    members = collections.defaultdict(set)
    for name in workload:
        owner, _, local = name.partition("/")
        if local:
            members[owner].add(local)
    if set(members) != set(tiles):
        raise Failure(f"the cells lie in {', '.join(sorted(members))}, the session reports {', '.join(tiles)}")
    for other in tiles:
        if members[other] != set(cells):
            extra = sorted(members[other] ^ set(cells))
            raise Failure(f"{other} differs from {tile} in {len(extra)} cells, e.g. {', '.join(extra[:5])}")

    # zero data activity leaves every clock pin as simulated and removes every other switching
    for pin, activity in workload_clocks.items():
        if zeroed_clocks.get(pin) != activity:
            raise Failure(f"clock pin {pin} has activity {activity} in the workload pass and "
                          f"{zeroed_clocks.get(pin)} in the clock-only pass")
    logic_dynamic = zeroed_groups["Combinational"][0] + zeroed_groups["Combinational"][1]
    if logic_dynamic > 1e-3 * workload_groups["Combinational"][3]:
        raise Failure(f"combinational dynamic power {logic_dynamic * 1e3:.4f} mW is left at zero data activity")
    clock_switching = (workload_groups["Clock"][1], zeroed_groups["Clock"][1])
    if abs(percent(clock_switching[1], clock_switching[0])) > LIMIT_PCT:
        raise Failure(f"clock switching power {clock_switching[0] * 1e3:.4f} mW with the workload, "
                      f"{clock_switching[1] * 1e3:.4f} mW at zero data activity")

    # columns per tile, in watts
    rows = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    per_tile = {}
    register_figures = collections.defaultdict(lambda: collections.Counter())
    for other in tiles:
        tile_sum = 0.0
        for cell, (reference, kind) in cells.items():
            name = f"{other}/{cell}"
            total = workload[name][3]
            key = (unit_of[cell], part_of[cell])
            tile_sum += total
            if kind == "register":
                clock_pin = zeroed[name][0]
                rows[key]["clock pins"] += clock_pin
                rows[key]["data"] += total - clock_pin
                clock_ports = [port for port, direction, net, clock in pins[cell] if clock and direction == "input"]
                if len(clock_ports) != 1 or f"{name}/{clock_ports[0]}" not in workload_clocks:
                    raise Failure(f"register {name} has no clock pin activity")
                density = workload_clocks[f"{name}/{clock_ports[0]}"][0]
                figures = register_figures[key]
                figures["density"] += density
                figures["clock pins"] += clock_pin
                figures["gated"] += cell in gated
            elif kind == "logic":
                rows[key]["logic"] += total
            else:
                rows[key]["clock tree"] += total
            rows[key]["total"] += total
            if other == tiles[0]:
                counts[key] += 1
        per_tile[other] = tile_sum

    block_sum = sum(power[3] for power in workload.values())
    checks = []
    for other in tiles:
        checks.append((f"{other} cells against the session's {other}", per_tile[other], session_tiles[other][3]))
    checks.append(("block cells against the session's total", block_sum, session_groups["Total"][3]))
    checks.append((f"{len(tiles)} tiles against the session's {len(tiles)} tiles", sum(per_tile.values()),
                   sum(session_tiles[other][3] for other in tiles)))

    # table of the mean tile
    scale = 1e3 / len(tiles)
    order = [(f"stage {stage}", ("line registers", "tap registers", "ring words", "result registers", "logic"))
             for stage in range(1, 8)]
    order += [("classifier", ("line registers", "tap registers", "ring words", "other registers", "logic")),
              ("queue", ("entries", "other registers", "logic")),
              ("control", ("registers", "ring index", "logic")),
              ("clock tree", ("buffers and inverters", "clock gates")),
              ("other", ("cells",))]
    keys = [(unit, part) for unit, parts in order for part in parts]
    unknown = sorted(set(rows) - set(keys))
    if unknown:
        raise Failure(f"groups without a row: {unknown}")

    def line(label, cells_text, values):
        return f"| {label} | {cells_text} | " + " | ".join(f"{values[column] * scale:.3f}" for column in COLUMNS) + " |"

    table = [f"Mean of {len(tiles)} tiles, workload activity, mW",
             "",
             "| unit | cells | " + " | ".join(COLUMNS) + " |",
             "|---|---:|" + "---:|" * len(COLUMNS)]
    for unit, parts in order:
        present = [(unit, part) for part in parts if (unit, part) in rows]
        subtotal = collections.Counter()
        for key in present:
            table.append(line(f"{unit} {key[1]}", str(counts[key]), rows[key]))
            subtotal.update(rows[key])
        if len(present) > 1:
            table.append(line(f"**{unit}**", str(sum(counts[key] for key in present)), subtotal))
    stages = collections.Counter()
    for key, values in rows.items():
        if key[0].startswith("stage "):
            stages.update(values)
    table.append(line("**stages 1 to 7**", str(sum(count for key, count in counts.items()
                                                  if key[0].startswith("stage "))), stages))
    whole = collections.Counter()
    for values in rows.values():
        whole.update(values)
    table.append(line("**tile**", str(len(cells)), whole))
    eight = collections.Counter({column: value * len(tiles) for column, value in whole.items()})
    table.append(line(f"**{len(tiles)} tiles**", str(len(cells) * len(tiles)), eight))

    full_rate = 2 / (arguments.period_ns * 1e-9)
    table += ["",
              "Registers of the mean tile",
              "",
              "| registers | count | behind the root gate | clock events per cycle | clock pins uW each | "
              "uW each if clocked every cycle |",
              "|---|---:|---:|---:|---:|---:|"]
    register_keys = [key for key in keys if key in register_figures]
    totals = collections.Counter()
    for key in register_keys + [None]:
        figures = register_figures[key] if key else totals
        number_of = sum(counts[item] for item in register_keys) if key is None else counts[key]
        if number_of == 0:
            continue
        mean_density = figures["density"] / (number_of * len(tiles))
        each = figures["clock pins"] / (number_of * len(tiles)) * 1e6
        label = f"{key[0]} {key[1]}" if key else "**all**"
        table.append(f"| {label} | {number_of} | {figures['gated'] // len(tiles)} | "
                     f"{mean_density / full_rate:.3f} | {each:.3f} | {each * full_rate / mean_density:.3f} |")
        if key:
            totals.update(figures)

    table += ["",
              "Sums against the power session, mW",
              "",
              "| sum | cells | session | difference |",
              "|---|---:|---:|---:|"]
    verdict = []
    for label, value, reference in checks:
        difference = percent(value, reference)
        table.append(f"| {label} | {value * 1e3:.3f} | {reference * 1e3:.3f} | {difference:+.3f}% |")
        if abs(difference) > LIMIT_PCT:
            verdict.append(f"{label}: {value * 1e3:.3f} mW against {reference * 1e3:.3f} mW ({difference:+.2f}%)")
    others = sorted(cell for cell in cells if unit_of[cell] == "other")
    if others:
        table += ["", f"Cells in no unit's cones (other): {', '.join(others)}"]

    text = "\n".join(table) + "\n"
    print(text)
    if arguments.table:
        arguments.table.write_text(text)
    if verdict:
        raise Failure("; ".join(verdict) + f" (at most {LIMIT_PCT:g}%)")
    print(f"PASS unit_power: {len(cells)} cells of each of {len(tiles)} tiles in units, the tile at "
          f"{whole['total'] * scale:.3f} mW, every sum within {LIMIT_PCT:g}% of the power session")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL unit_power: {failure}")
        sys.exit(1)
