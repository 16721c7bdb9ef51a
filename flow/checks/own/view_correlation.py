#!/usr/bin/env python3
import argparse
import collections
import re
import sys

BOUND_PS = 5.0
MODES = ("func", "shift")
CORNERS = {"SS": "slow", "FF": "fast"}
CLASSES = ("strip inputs", "rst_n", "rec_ready", "scan inputs", "record outputs", "scan outputs")


class Unreadable(Exception):
    pass


def port_class(port):
    base = re.sub(r"\[\d+\]$", "", port)
    if base.startswith(("strip_", "cfg_")):
        return "strip inputs"
    if base in ("rec_valid", "rec_data"):
        return "record outputs"
    if base == "scan_out":
        return "scan outputs"
    if base == "scan_in":
        return "scan inputs"
    if base in ("rst_n", "rec_ready", "clk", "scan_en"):
        return base
    raise Unreadable(f"tile port {port} belongs to no class")


def number(text):
    return None if text == "NA" else float(text)


def read_session(path):
    pins, insertion, wns = {}, {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if fields[:1] == ["wns"] and len(fields) == 3:
            wns = (float(fields[1]), float(fields[2]))
        elif fields[:1] == ["insertion"] and len(fields) == 12:
            insertion[fields[1]] = {fields[i]: float(fields[i + 1]) for i in range(2, 12, 2)}
        elif len(fields) == 10 and fields[2] in ("input", "output"):
            tile, port, direction, pin = fields[:4]
            pins[(tile, port, direction, pin)] = [number(value) for value in fields[4:]]
        else:
            raise Unreadable(f"{path}: unparsed line '{line}'")
    if wns is None:
        raise Unreadable(f"{path}: no slack summary")
    return pins, insertion, wns


def worst(values, pick):
    known = [value for value in values if value is not None]
    return pick(known) if known else None


def optimism(view, flat):
    """Per class, how far the views read better than flat timing (ps, positive is optimistic)."""
    sides = collections.defaultdict(lambda: {"setup": [], "hold": []})
    inputs_flat = collections.defaultdict(list)
    for (tile, port, direction, pin), values in flat.items():
        if direction == "input":
            inputs_flat[(tile, port)].append(values)
    matched = 0
    for (tile, port, direction, pin), values in view.items():
        group = port_class(port)
        # scan_en is held in both modes, and only the view session, which can't reach the tile's
        # scan enables, times it in shift
        if group in ("clk", "scan_en"):
            continue
        if direction == "output":
            other = flat.get((tile, port, direction, pin))
            if other is None:
                continue
            late_view, late_flat = worst(values[0:2], max), worst(other[0:2], max)
            early_view, early_flat = worst(values[2:4], min), worst(other[2:4], min)
            if None not in (late_view, late_flat):
                sides[group]["setup"].append(late_flat - late_view)
            if None not in (early_view, early_flat):
                sides[group]["hold"].append(early_view - early_flat)
        else:
            loads = inputs_flat.get((tile, port))
            if not loads:
                continue
            setup_flat = worst([load[4] for load in loads], min)
            hold_flat = worst([load[5] for load in loads], min)
            if None not in (values[4], setup_flat):
                sides[group]["setup"].append(values[4] - setup_flat)
            if None not in (values[5], hold_flat):
                sides[group]["hold"].append(values[5] - hold_flat)
        matched += 1
    return sides, matched


def liberty_insertion(path):
    """The clock pin's max and min clock tree path tables: (slews, values) for each."""
    text = open(path).read()
    templates = {name: [float(x) for x in index.split(",")]
                 for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text)}
    start = text.find('pin("clk")')
    if start < 0:
        raise Unreadable(f"{path}: no clk pin")
    block = text[start:text.find('pin("', start + 10)]
    tables = {}
    for kind in ("max_clock_tree_path", "min_clock_tree_path"):
        found = re.search(kind + r';\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)', block)
        if not found:
            raise Unreadable(f"{path}: no {kind} on clk")
        tables[kind] = (templates[found.group(1)], [float(x) for x in found.group(2).split(",")])
    return tables


def interpolate(table, slew):
    slews, values = table
    for i in range(len(slews) - 1):
        if slew <= slews[i + 1] or i == len(slews) - 2:
            fraction = (slew - slews[i]) / (slews[i + 1] - slews[i])
            return values[i] + fraction * (values[i + 1] - values[i])


def main():
    parser = argparse.ArgumentParser(description="Compares the tile's timing views with flat timing at every tile port.")
    parser.add_argument("reports", help="folder with view_MODE_CORNER.txt and flat_MODE_CORNER.txt")
    parser.add_argument("--liberty", required=True, help="folder of the tile's views, NAME_slow.lib and NAME_fast.lib")
    parser.add_argument("--tile", default="thin_tile")
    parser.add_argument("--table", help="write the table here too")
    arguments = parser.parse_args()

    lines, faults = [], []
    header = f"{'mode':6s} {'corner':6s} {'class':15s} {'pins':>5s} {'setup mean':>10s} {'worst':>7s} {'least':>7s} {'hold mean':>10s} {'worst':>7s} {'least':>7s}"
    lines.append("view against flat timing, ps; positive is the view reading better than flat (optimistic)")
    lines.append(header)
    try:
        for mode in MODES:
            for corner, view_corner in CORNERS.items():
                view, _, view_wns = read_session(f"{arguments.reports}/view_{mode}_{corner}.txt")
                flat, insertion, flat_wns = read_session(f"{arguments.reports}/flat_{mode}_{corner}.txt")
                sides, matched = optimism(view, flat)
                if not matched:
                    raise Unreadable(f"{mode} {corner}: no tile port matched between the two sessions")
                for group in CLASSES:
                    if not sides[group]["setup"] and not sides[group]["hold"]:
                        faults.append(f"{mode} {corner}: no figure for {group}")
                        continue
                    cells = [str(len(sides[group]["setup"]) or len(sides[group]["hold"]))]
                    for side in ("setup", "hold"):
                        values = sides[group][side]
                        if not values:
                            cells += ["-", "-", "-"]
                            continue
                        mean, high, low = sum(values) / len(values), max(values), min(values)
                        cells += [f"{mean:+.1f}", f"{high:+.1f}", f"{low:+.1f}"]
                        if high > BOUND_PS:
                            faults.append(f"{mode} {corner} {group} {side}: the view reads up to {high:.1f} ps better than flat, over {BOUND_PS:g}")
                    lines.append(f"{mode:6s} {corner:6s} {group:15s} {cells[0]:>5s} {cells[1]:>10s} {cells[2]:>7s} {cells[3]:>7s} {cells[4]:>10s} {cells[5]:>7s} {cells[6]:>7s}")
                tables = liberty_insertion(f"{arguments.liberty}/{arguments.tile}_{view_corner}.lib")
                if not insertion:
                    raise Unreadable(f"flat_{mode}_{corner}: no clock insertion figures")
                gaps_late = [interpolate(tables["max_clock_tree_path"], row["slew"]) - row["late_mean"] for row in insertion.values()]
                gaps_early = [interpolate(tables["min_clock_tree_path"], row["slew"]) - row["early_mean"] for row in insertion.values()]
                lines.append(f"{mode:6s} {corner:6s} {'clock insertion':15s} {len(insertion):>5d} "
                             f"{sum(gaps_late) / len(gaps_late):>+10.1f} {max(gaps_late):>+7.1f} {min(gaps_late):>+7.1f} "
                             f"{sum(gaps_early) / len(gaps_early):>+10.1f} {max(gaps_early):>+7.1f} {min(gaps_early):>+7.1f}")
                lines.append(f"{mode:6s} {corner:6s} {'worst slack':15s} {'':>5s} view {view_wns[0]:.1f} / {view_wns[1]:.1f}, flat {flat_wns[0]:.1f} / {flat_wns[1]:.1f} (setup / hold)")
    except Unreadable as error:
        print(f"FAIL view_correlation: {error}")
        return 1
    lines.append("clock insertion: view's clock tree path at the pin's slew less the flat mean from the pin to the tile's registers (late under setup, early under hold)")
    text = "\n".join(lines)
    print(text)
    if arguments.table:
        open(arguments.table, "w").write(text + "\n")
    for fault in faults:
        print(f"FAIL view_correlation: {fault}")
    if faults:
        return 1
    print(f"PASS view_correlation: every class within {BOUND_PS:g} ps of flat timing on the optimistic side, both modes, SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
