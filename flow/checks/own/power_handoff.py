import argparse
import gzip
import json
import pathlib
import re
import sys

GROUPS = {"Clock": "clock tree", "Sequential": "registers", "Combinational": "logic"}
OTHERS = ("Macro", "Pad")


def fail(text):
    print(f"FAIL power_handoff: {text}")
    sys.exit(1)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"{path} can't be read ({error})")


# {group: (internal, switching, leakage, total)} in watts, and the instance rows if any
def read_power(path):
    groups = {}
    instances = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 6 and words[0] in (*GROUPS, *OTHERS, "Total"):
            groups[words[0]] = tuple(float(word) for word in words[1:5])
        elif len(words) == 5 and re.fullmatch(r"\S+\.u_tile", words[4]):
            instances[words[4].replace("\\", "")] = tuple(float(word) for word in words[:4])
    missing = [group for group in (*GROUPS, *OTHERS, "Total") if group not in groups]
    if missing:
        fail(f"{path} has no power of group {', '.join(missing)}")
    return groups, instances


def read_corner(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as file:
            head = file.read(20000)
    except OSError as error:
        fail(f"{path} can't be read ({error})")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        fail(f"{path} states no nominal voltage or temperature")
    return float(voltage[1]), float(temperature[1])


# duration of the record in ns
def read_duration(path):
    with open(path) as file:
        head = file.read(4000)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        fail(f"{path} has no timescale or duration")
    return int(duration[1]) * int(scale[1]) * (1e-3 if scale[2] == "ps" else 1.0)


def read_annotation(path):
    counts = dict((words[0], int(words[1])) for words in (line.split() for line in read_text(path).splitlines())
                  if len(words) == 2 and words[1].isdigit())
    if "saif" not in counts or "unannotated" not in counts:
        fail(f"{path} gives no annotation counts")
    return counts["saif"], counts["unannotated"]


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--scope", required=True)
parser.add_argument("--load", required=True, choices=("full", "idle"))
parser.add_argument("--report", type=pathlib.Path, required=True)
parser.add_argument("--saif", type=pathlib.Path, required=True)
parser.add_argument("--bench-log", type=pathlib.Path, required=True)
parser.add_argument("--liberty", type=pathlib.Path, required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--runs", type=pathlib.Path, required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--output", type=pathlib.Path, required=True)
arguments = parser.parse_args()

# the sign-off runs whose netlists and parasitics are read
sources = []
for level in ("thin_tile",) if arguments.level == "thin_tile" else ("thin_tile", arguments.level):
    path = arguments.runs / level / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read ({error})")
    layout = next((digest for name, digest in report.get("inputs", {}).items() if name.endswith(f"{level}/final.def")),
                  None)
    if report.get("verdict") not in ("PASS", "OPEN") or layout is None:
        fail(f"{path}: the run says {report.get('verdict')} and names {'a' if layout else 'no'} layout")
    sources.append(f"{level} layout sha256 {layout[:12]}")

bench = read_text(arguments.bench_log)
if not re.search(r"^BENCH PASS", bench, re.M):
    fail(f"{arguments.bench_log}: the bench run did not pass")
test = re.search(r"^case (\S+):", bench, re.M)
test = test[1] if test else ("workload" if arguments.load == "full" else "idle")
figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", bench, re.M))
duration = read_duration(arguments.saif)
if arguments.load == "idle":
    start = float(figures.get("idle_from_ns", 0.0))
else:
    # the full-load activity is the sustained run's steady window, which the bench prints
    if "workload_from_ns" not in figures or "workload_to_ns" not in figures:
        fail(f"{arguments.bench_log}: the bench printed no steady window")
    start = float(figures["workload_from_ns"])
    if abs(float(figures["workload_to_ns"]) - start - duration) > arguments.period_ns / 2:
        fail(f"{arguments.saif}: {duration:.3f} ns of activity, not the bench's window of "
             f"{float(figures['workload_to_ns']) - start:.3f} ns")
voltage, temperature = read_corner(arguments.liberty)
annotated, unannotated = read_annotation(arguments.report.with_name(arguments.report.name + ".annotation"))
groups, instances = read_power(arguments.report)

cells = sum(groups[group][3] for group in GROUPS)
if cells <= 0:
    fail(f"{arguments.report} gives no standard-cell power")
window = (f"{start:.3f} to {start + duration:.3f} ns, {duration / arguments.period_ns:.0f} cycles of "
          f"{arguments.period_ns:g} ns")
if arguments.load == "full":
    window += ", the sustained run's steady window, in which every tile advances"
else:
    window += ", from the end of reset to the end of the run, clock running and no image streaming"

lines = [f"{arguments.level}: standard-cell power at {'full load' if arguments.load == 'full' else 'idle'}", "",
         f"scope       {arguments.scope}",
         f"netlists    final netlists and typical parasitics of the sign-off runs in {arguments.runs} "
         f"({', '.join(sources)})",
         f"corner      typical Liberty, {voltage:g} V, {temperature:g} C; constraints {arguments.sdc}",
         f"activity    gate-level simulation of bench run {test} on the final netlists, SAIF {arguments.saif.name}",
         f"window      {window}",
         f"annotated   {annotated} pins from the simulation, {unannotated} unannotated", "",
         f"{'group':24} {'mW':>10} {'share':>7}"]
for group, name in GROUPS.items():
    lines.append(f"{name + ' (' + group.lower() + ')':24} {groups[group][3] * 1e3:10.4f} "
                 f"{100 * groups[group][3] / cells:6.1f}%")
lines.append(f"{'standard cells':24} {cells * 1e3:10.4f} {100.0:6.1f}%")
for group in OTHERS:
    lines.append(f"{group.lower() + ' (not counted)':24} {groups[group][3] * 1e3:10.4f}")
if instances:
    totals = [values[3] for values in instances.values()]
    lines += ["", f"tile instances, total mW: {len(totals)} from {min(totals) * 1e3:.4f} to {max(totals) * 1e3:.4f}"]
    lines += [f"  {name:22} {values[3] * 1e3:10.4f}" for name, values in sorted(instances.items())]
lines += ["", "report_power:", read_text(arguments.report).rstrip()]
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("\n".join(lines) + "\n")
print(f"{arguments.level} {arguments.load}: standard cells {cells * 1e3:.4f} mW (clock tree "
      f"{groups['Clock'][3] * 1e3:.4f}, registers {groups['Sequential'][3] * 1e3:.4f}, logic "
      f"{groups['Combinational'][3] * 1e3:.4f}), {arguments.output}")
