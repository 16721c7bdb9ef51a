import argparse
import collections
import pathlib
import re
import sys

from unit_power import Failure, percent, read_lines, read_power, read_report

LIMIT_PCT = 1.0

UNITS = (
    (re.compile(r"u_reset_sync\."), "reset sync"),
    (re.compile(r"u_ingest\."), "ingest"),
    (re.compile(r"u_cfg_regs\."), "configuration"),
    (re.compile(r"u_row_assembler\.(?:fill_pixels\[|u_fill_gate\.)"), "fill slot"),
    (re.compile(r"u_row_assembler\.(?:pixels_n\[|u_read_gate\.)"), "read slot"),
    (re.compile(r"u_row_assembler\.terms_n\[|g_strip\[\d+\]\.u_feeder\.position_terms\["), "subtree terms"),
    (re.compile(r"u_row_assembler\."), "row slots other"),
    (re.compile(r"g_strip\[(\d+)\]\.u_feeder\."), "feeder {}"),
    (re.compile(r"u_record_merge\."), "record merge"),
)
PIXEL_REGISTERS = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.pixels_n\[\d+\]")
TREE_NETS = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.(?:u_select\.)?tree\[")
DATA_PIN = "D"
COLUMNS = ("clock pins", "data", "logic", "clock tree", "total")


# cells and connections of the top, as the session wrote them
def read_cells(path):
    lines = read_lines(path)
    cells = {}
    pins = collections.defaultdict(list)
    tiles = None
    current = None
    ended = None
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if ended is not None:
            raise Failure(f"{path} line {line_number}: text after the end line")
        if fields[0] == "top" and len(fields) >= 3 and tiles is None:
            tiles = fields[2:]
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
    if tiles is None or ended is None:
        raise Failure(f"{path} has no {'top' if tiles is None else 'end'} line, so it is cut short")
    if ended != len(cells):
        raise Failure(f"{path} lists {len(cells)} cells, its end line says {ended}")
    return tiles, cells, pins


def unit_by_name(name):
    for pattern, unit in UNITS:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups())
    return None


class Netlist:
    def __init__(self, cells, pins):
        self.cells = cells
        self.pins = pins
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.clock_loads = collections.defaultdict(list)
        for cell, connections in pins.items():
            for port, direction, net, clock in connections:
                if net == "-":
                    continue
                if clock:
                    if direction != "output":
                        self.clock_loads[net].append(cell)
                elif direction == "output":
                    self.drivers[net].append(cell)
                else:
                    self.loads[net].append(cell)

    def nets(self, cell, forward):
        return [net for port, direction, net, clock in self.pins[cell]
                if net != "-" and not clock and (direction == "output") == forward]

    # registers and clock gates reached through logic only
    def cone(self, start, forward):
        reached = set()
        seen = {start}
        stack = [start]
        while stack:
            for net in self.nets(stack.pop(), forward):
                for other in (self.loads if forward else self.drivers)[net]:
                    if other in seen:
                        continue
                    seen.add(other)
                    kind = self.cells[other][1]
                    if kind == "logic":
                        stack.append(other)
                    elif kind in ("register", "clock_gate"):
                        reached.add(other)
        return reached

    # logic cells behind the data pins of some registers, back to the registers before them
    def fan_in(self, registers):
        found = set()
        stack = [net for register in registers for port, direction, net, clock in self.pins[register]
                 if port == DATA_PIN and direction == "input" and net != "-"]
        seen = set(stack)
        while stack:
            for driver in self.drivers[stack.pop()]:
                if self.cells[driver][1] != "logic" or driver in found:
                    continue
                found.add(driver)
                for net in self.nets(driver, False):
                    if net not in seen:
                        seen.add(net)
                        stack.append(net)
        return found

    def clock_tree_below(self, gate):
        below = set()
        stack = [net for port, direction, net, clock in self.pins[gate] if clock and direction == "output"]
        while stack:
            for cell in self.clock_loads[stack.pop()]:
                if self.cells[cell][1] == "clock" and cell not in below:
                    below.add(cell)
                    stack.extend(net for port, direction, net, clock in self.pins[cell]
                                 if direction == "output" and net != "-")
        return below


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path)
    parser.add_argument("--session", type=pathlib.Path, required=True)
    parser.add_argument("--tile-totals", type=pathlib.Path, required=True)
    parser.add_argument("--table", type=pathlib.Path)
    arguments = parser.parse_args()

    tiles, cells, pins = read_cells(arguments.run / "top_cells.txt")
    workload, workload_clocks = read_power(arguments.run / "workload.power.txt")
    zeroed, zeroed_clocks = read_power(arguments.run / "clock_only.power.txt")
    session_groups, _ = read_report(arguments.session)
    _, handoff_tiles = read_report(arguments.tile_totals)
    workload_groups, workload_tiles = read_report(arguments.run / "workload.session")
    _, zeroed_tiles = read_report(arguments.run / "clock_only.session")
    netlist = Netlist(cells, pins)

    if set(workload) != set(cells) or set(zeroed) != set(cells):
        extra = sorted((set(workload) | set(zeroed)) ^ set(cells))
        raise Failure(f"the power passes and the cell list differ in {len(extra)} cells, e.g. {', '.join(extra[:5])}")
    sessions = ((arguments.run / "workload.session", workload_tiles),
                (arguments.run / "clock_only.session", zeroed_tiles), (arguments.tile_totals, handoff_tiles))
    for name, reported in sessions:
        if set(reported) != set(tiles):
            raise Failure(f"{name} reports {', '.join(sorted(reported))}, the top holds {', '.join(tiles)}")

    # registers and clock gates by name, the clock buffers below a unit's gate with the gate
    unit_of = {}
    for cell, (reference, kind) in cells.items():
        if kind in ("register", "clock_gate"):
            unit_of[cell] = unit_by_name(cell) or ("clock tree" if kind == "clock_gate" else "other")
    for gate, unit in list(unit_of.items()):
        if cells[gate][1] == "clock_gate" and unit != "clock tree":
            for cell in netlist.clock_tree_below(gate):
                unit_of[cell] = unit
    for cell, (reference, kind) in cells.items():
        if kind == "clock" and cell not in unit_of:
            unit_of[cell] = "clock tree"

    # each feeder's group selection is the logic behind its pixel registers' data pins
    feeders = [f"feeder {index}" for index in range(len(tiles))]
    pixel_registers = collections.defaultdict(list)
    for cell, (reference, kind) in cells.items():
        match = PIXEL_REGISTERS.fullmatch(cell.split("$")[0])
        if kind == "register" and match:
            pixel_registers[f"feeder {match.group(1)}"].append(cell)
    selections = {}
    for feeder in feeders:
        if not pixel_registers[feeder]:
            raise Failure(f"{feeder} has no pixel registers, so its group selection can't be found")
        selections[feeder] = netlist.fan_in(pixel_registers[feeder])
        if not selections[feeder]:
            raise Failure(f"{feeder}'s pixel registers have no logic before them")
    owners = collections.defaultdict(list)
    for feeder, cone in selections.items():
        for cell in cone:
            owners[cell].append(feeder)
    for cell, found in owners.items():
        unit_of[cell] = f"{found[0]} selection" if len(found) == 1 else "shared selection"

    # the tree's kept nodes, where the netlist names them, should be driven from within their feeder's cone
    tree_drivers = {}
    for cell, (reference, kind) in cells.items():
        for port, direction, net, clock in pins[cell]:
            match = TREE_NETS.match(net.replace("\\", "")) if kind == "logic" and direction == "output" else None
            if match:
                tree_drivers[cell] = f"feeder {match.group(1)}"
    strays = sorted(cell for cell, feeder in tree_drivers.items() if feeder not in owners.get(cell, []))

    # other logic goes to the unit whose registers its output reaches before the next register, and where
    # it reaches several, to the one with the most; cells that reach only ports or tiles go by the
    # registers that feed them
    slots = ["fill slot", "read slot", "row slots other"]
    order = ["reset sync", "ingest", "configuration"] + slots + feeders + ["subtree terms", "record merge"]

    def majority(reached):
        counts = collections.Counter(unit_of[cell] for cell in reached if unit_of[cell] in order)
        return max(order, key=lambda unit: (counts[unit], -order.index(unit))) if counts else None

    for cell, (reference, kind) in cells.items():
        if kind == "logic" and cell not in unit_of:
            unit_of[cell] = majority(netlist.cone(cell, True)) or majority(netlist.cone(cell, False)) or "other"

    # selection cells whose output also reaches registers other than pixel registers
    pixel_set = {cell for registers in pixel_registers.values() for cell in registers}
    mixed = [cell for cell in owners if netlist.cone(cell, True) - pixel_set]

    # zero data activity on the top's pins leaves every clock pin and the tiles as simulated, and removes
    # the top's other switching
    for tile in tiles:
        if abs(percent(zeroed_tiles[tile][3], workload_tiles[tile][3])) > LIMIT_PCT:
            raise Failure(f"{tile} takes {workload_tiles[tile][3] * 1e3:.4f} mW with the workload and "
                          f"{zeroed_tiles[tile][3] * 1e3:.4f} mW with the top's data activity at zero")
    for pin, activity in workload_clocks.items():
        if zeroed_clocks.get(pin) != activity:
            raise Failure(f"clock pin {pin} has activity {activity} in the workload pass and "
                          f"{zeroed_clocks.get(pin)} in the clock-only pass")
    if set(workload_clocks) != set(zeroed_clocks):
        raise Failure("the two passes list different clock pins")
    logic_cells = [cell for cell, (reference, kind) in cells.items() if kind == "logic"]
    logic_left = sum(zeroed[cell][0] + zeroed[cell][1] for cell in logic_cells)
    logic_total = sum(workload[cell][3] for cell in logic_cells)
    if logic_left > 1e-3 * logic_total:
        raise Failure(f"the top's logic keeps {logic_left * 1e3:.4f} mW of dynamic power at zero data activity")
    clock_cells = [cell for cell, (reference, kind) in cells.items() if kind in ("clock", "clock_gate")]
    clock_switching = [sum(power[cell][1] for cell in clock_cells) for power in (workload, zeroed)]
    if abs(percent(clock_switching[1], clock_switching[0])) > LIMIT_PCT:
        raise Failure(f"the top's clock switching power is {clock_switching[0] * 1e3:.4f} mW with the workload, "
                      f"{clock_switching[1] * 1e3:.4f} mW at zero data activity")

    # columns per row, in watts
    rows = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for cell, (reference, kind) in cells.items():
        unit = unit_of[cell]
        if unit in feeders:
            unit = f"{unit} other"
        total = workload[cell][3]
        if kind == "register":
            clock_ports = [port for port, direction, net, clock in pins[cell] if clock and direction == "input"]
            if len(clock_ports) != 1 or f"{cell}/{clock_ports[0]}" not in workload_clocks:
                raise Failure(f"register {cell} has no clock pin activity")
            clock_pin = zeroed[cell][0]
            rows[unit]["clock pins"] += clock_pin
            rows[unit]["data"] += total - clock_pin
        elif kind == "logic":
            rows[unit]["logic"] += total
        else:
            rows[unit]["clock tree"] += total
        rows[unit]["total"] += total
        counts[unit] += 1

    top = collections.Counter()
    for values in rows.values():
        top.update(values)
    tile_sum = sum(workload_tiles[tile][3] for tile in tiles)
    handoff_sum = sum(handoff_tiles[tile][3] for tile in tiles)
    checks = [(f"{tile} in this session against the hand-off's", workload_tiles[tile][3], handoff_tiles[tile][3])
              for tile in tiles]
    checks += [("top cells and tiles against this session's total", top["total"] + tile_sum,
                workload_groups["Total"][3]),
               ("top cells and tiles against the session's total", top["total"] + tile_sum,
                session_groups["Total"][3]),
               ("top cells against the session's total less the hand-off's tiles", top["total"],
                session_groups["Total"][3] - handoff_sum)]

    def line(label, number_of, values):
        return f"| {label} | {number_of} | " + " | ".join(f"{values[column] * 1e3:.3f}" for column in COLUMNS) + " |"

    def subtotal(labels):
        values = collections.Counter()
        for label in labels:
            values.update(rows[label])
        return sum(counts[label] for label in labels), values

    table = ["Top cells by unit, workload activity, mW",
             "",
             "| unit | cells | " + " | ".join(COLUMNS) + " |",
             "|---|---:|" + "---:|" * len(COLUMNS)]
    for unit in order[:3] + slots:
        table.append(line(unit, counts[unit], rows[unit]))
    table.append(line("**row slots**", *subtotal(slots)))
    for feeder in feeders:
        for label in (f"{feeder} selection", f"{feeder} other"):
            table.append(line(label, counts[label], rows[label]))
    selection_labels = [f"{feeder} selection" for feeder in feeders]
    if counts["shared selection"]:
        table.append(line("selection shared by feeders", counts["shared selection"], rows["shared selection"]))
        selection_labels.append("shared selection")
    selection_count, selection = subtotal(selection_labels)
    table.append(line("**feeders' group selection**", selection_count, selection))
    if counts["subtree terms"]:
        table.append(line("subtree term registers and their logic", counts["subtree terms"], rows["subtree terms"]))
        table.append(line("**selection trees with their terms**", *subtotal(selection_labels + ["subtree terms"])))
    table.append(line("**feeders**", *subtotal(selection_labels + [f"{feeder} other" for feeder in feeders])))
    for label in ("record merge", "clock tree", "other"):
        if counts[label]:
            table.append(line(label, counts[label], rows[label]))
    table.append(line("**top**", len(cells), top))
    blank = " | ".join("" for column in COLUMNS[:-1])
    table.append(f"| {len(tiles)} tiles | | {blank} | {tile_sum * 1e3:.3f} |")
    table.append(f"| **block** | | {blank} | {(top['total'] + tile_sum) * 1e3:.3f} |")

    mixed_power = sum(workload[cell][3] for cell in mixed)
    read_slot = [cell for cell in cells if unit_of[cell] == "read slot" and cells[cell][1] == "register"]
    read_switching = sum(workload[cell][1] for cell in read_slot)
    stray_power = sum(workload[cell][3] for cell in strays)
    table += ["",
              f"The feeders' group selection takes {selection['total'] * 1e3:.3f} mW, "
              f"{100 * selection['total'] / top['total']:.1f}% of the top's own cells and "
              f"{100 * selection['total'] / (top['total'] + tile_sum):.2f}% of the block. "
              f"Of its {selection_count} cells, {len(mixed)} ({mixed_power * 1e3:.3f} mW) also reach registers "
              f"other than the pixel registers. The {len(read_slot)} read slot registers drive their nets toward "
              f"the selection with {read_switching * 1e3:.3f} mW of switching power, counted in their data "
              f"column. "
              + (f"{len(tree_drivers)} cells drive kept tree nets, {len(strays)} of them ({stray_power * 1e3:.4f} mW) "
                 f"outside their feeder's cone{': ' + ', '.join(strays[:10]) if strays else ''}."
                 if tree_drivers else "The netlist has no kept tree nets.")]
    verdict = []
    if stray_power > LIMIT_PCT / 100 * selection["total"]:
        verdict.append(f"{len(strays)} cells that drive selection tree nets take {stray_power * 1e3:.4f} mW "
                       f"outside their feeder's cone")

    table += ["",
              "Sums against the power sessions, mW",
              "",
              "| sum | cells | session | difference |",
              "|---|---:|---:|---:|"]
    for label, value, reference in checks:
        difference = percent(value, reference)
        table.append(f"| {label} | {value * 1e3:.3f} | {reference * 1e3:.3f} | {difference:+.3f}% |")
        if abs(difference) > LIMIT_PCT:
            verdict.append(f"{label}: {value * 1e3:.3f} mW against {reference * 1e3:.3f} mW ({difference:+.2f}%)")

    others = sorted(cell for cell in cells if unit_of[cell] == "other")
    other_share = 100 * rows["other"]["total"] / top["total"]
    if others:
        table += ["", f"Cells in no unit ({len(others)}, {rows['other']['total'] * 1e3:.4f} mW, "
                      f"{other_share:.2f}% of the top): {', '.join(others[:100])}"
                      + (f" and {len(others) - 100} more" if len(others) > 100 else "")]
    if other_share > LIMIT_PCT:
        verdict.append(f"{len(others)} cells in no unit take {other_share:.2f}% of the top's "
                       f"{top['total'] * 1e3:.3f} mW, e.g. {', '.join(others[:5])}")

    text = "\n".join(table) + "\n"
    print(text)
    if arguments.table:
        arguments.table.write_text(text)
    if verdict:
        raise Failure("; ".join(verdict) + f" (at most {LIMIT_PCT:g}%)")
    print(f"PASS top_unit_power: {len(cells)} top cells in units, the top at {top['total'] * 1e3:.3f} mW with "
          f"{selection['total'] * 1e3:.3f} mW in the feeders' group selection, every sum within {LIMIT_PCT:g}% "
          f"of the power sessions")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL top_unit_power: {failure}")
        sys.exit(1)
