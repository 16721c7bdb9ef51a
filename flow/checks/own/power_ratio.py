import argparse
import pathlib
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")


# standard-cell power in watts from a power report, or None
def cell_power(path):
    if not path.is_file():
        return None
    groups = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in CELL_GROUPS:
            groups[words[0]] = float(words[4])
    if set(groups) != set(CELL_GROUPS):
        return None
    return sum(groups.values())


parser = argparse.ArgumentParser()
parser.add_argument("idle", type=pathlib.Path)
parser.add_argument("workload", type=pathlib.Path)
parser.add_argument("--limit-pct", type=float, default=15.0)
parser.add_argument("--max-workload-mw", type=float, help="bar on the sustained run's standard-cell power")
parser.add_argument("--max-idle-mw", type=float, help="bar on the idle run's standard-cell power")
arguments = parser.parse_args()

idle = cell_power(arguments.idle)
workload = cell_power(arguments.workload)
if idle is None or workload is None or workload <= 0:
    missing = arguments.idle if idle is None else arguments.workload
    print(f"FAIL power_ratio: no standard-cell power in {missing}")
    sys.exit(1)
ratio = 100 * idle / workload
passed = ratio <= arguments.limit_pct
bars = f"at most {arguments.limit_pct:g}%"
if arguments.max_workload_mw is not None:
    passed = passed and workload * 1e3 <= arguments.max_workload_mw
    bars += f", workload at most {arguments.max_workload_mw:g} mW"
if arguments.max_idle_mw is not None:
    passed = passed and idle * 1e3 <= arguments.max_idle_mw
    bars += f", idle at most {arguments.max_idle_mw:g} mW"
verdict = "PASS" if passed else "FAIL"
print(f"{verdict} power_ratio: idle {idle * 1e3:.3f} mW / workload {workload * 1e3:.3f} mW = {ratio:.1f}% ({bars})")
sys.exit(0 if passed else 1)
