import argparse
import concurrent.futures
import gzip
import itertools
import json
import os
import re
import subprocess
import sys

LEVELS = (("thin_tile", None), ("merlot_aoi", "thin_tile"))
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
BOUND_PS = 1.0
# the reports print 4 decimals of a ns
ROUNDING_PS = 0.06
TIMEOUT_S = 3600
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)")
HEADER = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*$")


def fail(message):
    print(f"FAIL handoff_sdc: {message}")


# Liberty conditions: ! not, * & and, + | or, parentheses
def evaluate(text, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"can't read the condition {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"can't read the condition {text}")
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    def both():
        value = single()
        while peek() in ("*", "&"):
            take()
            value = single() and value
        return value

    def single():
        token = take()
        if token == "!":
            return not single()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"can't read the condition {text}")
            return value
        if token not in values:
            raise ValueError(f"unknown pin {token} in {text}")
        return values[token]

    value = either()
    if position != len(tokens):
        raise ValueError(f"can't read the condition {text}")
    return value


def groups(text):
    # the open groups (kind, name) at the start of every line, quotes spanning lines included
    stack, starts, quoted, statement = [], [[]], False, []
    for char in text:
        if char == '"':
            quoted = not quoted
        if quoted:
            statement.append(char)
        elif char == "{":
            match = HEADER.match("".join(statement))
            stack.append((match.group(1), match.group(2)) if match else ("", ""))
            statement = []
        elif char == "}":
            stack.pop()
            statement = []
        elif char == ";":
            statement = []
        elif char != "\n":
            statement.append(char)
        if char == "\n":
            starts.append(list(stack))
    return starts


# The timer drops a clock gate's conditional clock-to-output arc under case analysis on the test enable, so
# in shift every register behind a gate loses its clock. The sign-off's session reads a copy of the kit's
# Liberty without the condition where an open test enable meets it, and this copy is made the same way.
def open_gate_liberty(path, out_folder):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    if "clock_gating_integrated_cell" not in text:
        return path, 0
    lines = text.split("\n")
    starts = groups(text)

    # gate cells, their gated outputs and test enables
    gates = {}
    for line, stack in zip(lines, starts):
        words = line.replace(";", " ").split()
        if len(stack) >= 3 and stack[1][0] == "cell" and stack[2][0] == "pin" and len(words) >= 3 and words[2] == "true":
            gate = gates.setdefault(stack[1][1], {})
            if words[0] == "clock_gate_out_pin":
                gate["out"] = stack[2][1]
            if words[0] == "clock_gate_test_pin":
                gate["test"] = stack[2][1]
            if words[0] in ("clock_gate_enable_pin", "clock_gate_clock_pin"):
                gate.setdefault("others", []).append(stack[2][1])

    kept, dropped = [], 0
    for line, stack in zip(lines, starts):
        match = re.match(r'^\s*when\s*:\s*"([^"]*)"\s*;\s*$', line)
        if match and len(stack) >= 4 and [kind for kind, _ in stack[1:4]] == ["cell", "pin", "timing"]:
            gate = gates.get(stack[1][1], {})
            if gate.get("out") == stack[2][1] and "test" in gate:
                others = gate.get("others", [])
                if all(evaluate(match.group(1), dict(zip(others, values), **{gate["test"]: True}))
                       for values in itertools.product((False, True), repeat=len(others))):
                    dropped += 1
                    continue
        kept.append(line)
    if dropped == 0:
        raise ValueError(f"{path}: no clock gate arc with a condition that an open test enable meets")
    name = os.path.basename(path)
    target = os.path.join(out_folder, name[:-3] if name.endswith(".gz") else name)
    with open(target, "w") as stream:
        stream.write("\n".join(kept))
    return target, dropped


def signoff_figures(folder, mode, corner):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise ValueError(f"{report} is missing")
    figures = json.load(open(report)).get("figures", {})
    found = {}
    for side, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
        key = f"{side}_slack_{mode}_{corner}_ns"
        if not isinstance(figures.get(key), (int, float)):
            raise ValueError(f"{report} has no figure {key}")
        value = figures[key] * 1000
        path = os.path.join(folder, "timing", mode, corner, name)
        if not os.path.isfile(path):
            raise ValueError(f"{path} is missing")
        slacks = [float(match.group(1)) * 1000 for match in map(SLACK_LINE.match, open(path)) if match]
        if not slacks:
            raise ValueError(f"{path} has no slack line")
        if abs(min(slacks) - value) > ROUNDING_PS:
            raise ValueError(f"{path} gives {min(slacks):.1f} ps, report.json {value:.3f} ps")
        found[side] = value
    return found


def session(args, libraries, level, block, mode, corner):
    handoff = args.handoff
    files = {
        "NETLIST": os.path.join(handoff, "netlist", f"{level}.v"),
        "SPEF": os.path.join(handoff, "spef", f"{level}_{corner}.spef"),
        "SDC": os.path.join(args.sdc, f"{level}_{mode}.sdc"),
    }
    views = list(libraries[corner])
    if block:
        views.append(os.path.join(handoff, "lib", f"{block}_{corner}.lib"))
    missing = [path for path in list(files.values()) + views if not os.path.isfile(path)]
    if missing:
        raise ValueError(f"missing {', '.join(missing)}")

    stem = os.path.join(args.work, f"{level}_{mode}_{corner}")
    report = stem + ".txt"
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, LIBERTY_FILES=" ".join(views), TOP=level, REPORT=report, PATHS=stem + ".paths", **files)
    with open(stem + ".log", "w") as log:
        try:
            result = subprocess.run(["sta", "-no_init", "-exit", args.session], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise ValueError(f"the session took over {TIMEOUT_S} s, see {stem}.log")
    if result.returncode or not os.path.isfile(report):
        raise ValueError(f"the session failed, see {stem}.log")
    values = {}
    for line in open(report):
        words = line.split()
        if words:
            values[words[0]] = words[1:]
    try:
        return {"setup": float(values["setup_slack_ps"][0]), "hold": float(values["hold_slack_ps"][0]),
                "unclocked": int(values["unclocked"][0]), "registers": int(values["registers"][0]),
                "reference": " at ".join(values.get("reference", ["none"]))}
    except (KeyError, IndexError, ValueError):
        raise ValueError(f"{report} can't be read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--session", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failed = False

    # kit libraries of each corner, with the clock gates' arcs as the sign-off times them
    libraries = {}
    given = {corner: files.split() for corner, files in args.liberty}
    for corner in CORNERS:
        if not given.get(corner):
            fail(f"no standard-cell Liberty for corner {corner}")
            sys.exit(1)
        folder = os.path.join(args.work, "liberty", corner)
        os.makedirs(folder, exist_ok=True)
        libraries[corner] = []
        for path in given[corner]:
            try:
                copy, _ = open_gate_liberty(path, folder)
            except (OSError, ValueError, IndexError) as error:
                fail(f"{path}: {error}")
                sys.exit(1)
            libraries[corner].append(copy)

    cases = [(level, block, mode, corner) for level, block in LEVELS for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = {case: pool.submit(session, args, libraries, *case) for case in cases}

    rows = []
    for case in cases:
        level, block, mode, corner = case
        label = f"{level} {mode} {corner}"
        try:
            reference = signoff_figures(os.path.join(args.signoff, level), mode, corner)
        except (OSError, ValueError) as error:
            fail(f"{label}: sign-off figures: {error}")
            failed = True
            continue
        try:
            measured = futures[case].result()
        except (OSError, ValueError) as error:
            fail(f"{label}: {error}")
            failed = True
            continue
        differences = {side: round(measured[side] - reference[side], 3) + 0.0 for side in ("setup", "hold")}
        rows.append((level, mode, corner, reference, measured, differences))
        # a sign-off that passes has a clock at every register, so one without is a difference too
        if measured["unclocked"]:
            fail(f"{label}: {measured['unclocked']} of {measured['registers']} registers have no clock edge")
            failed = True
        for side, difference in differences.items():
            if abs(difference) > BOUND_PS:
                fail(f"{label}: {side} slack {measured[side]:.3f} ps against the sign-off's {reference[side]:.3f} ps "
                     f"({difference:+.3f} ps, bound {BOUND_PS} ps)")
                failed = True

    lines = [f"{'level':<11} {'mode':<6} {'corner':<6} {'setup sign-off':>14} {'hand-off':>9} {'diff':>7} "
             f"{'hold sign-off':>13} {'hand-off':>9} {'diff':>7} {'unclocked':>9}"]
    for level, mode, corner, reference, measured, differences in rows:
        lines.append(f"{level:<11} {mode:<6} {corner:<6} {reference['setup']:>14.3f} {measured['setup']:>9.3f} "
                     f"{differences['setup']:>+7.3f} {reference['hold']:>13.3f} {measured['hold']:>9.3f} "
                     f"{differences['hold']:>+7.3f} {measured['unclocked']:>9}")
    lines.append("")
    lines.append("reference pin of the port budgets, clock arrival in ps")
    for level, mode, corner, _, measured, _ in rows:
        lines.append(f"{level:<11} {mode:<6} {corner:<6} {measured['reference']}")
    table = "\n".join(lines)
    with open(os.path.join(args.work, "table.txt"), "w") as stream:
        stream.write(table + "\n")
    print("slack in ps, sign-off run against a bare timer on the hand-off views")
    print(table)
    if failed or len(rows) != len(cases):
        print("FAIL handoff_sdc: see above")
        sys.exit(1)
    print(f"PASS handoff_sdc: {len(rows)} sessions within {BOUND_PS} ps of the sign-off")


if __name__ == "__main__":
    main()
