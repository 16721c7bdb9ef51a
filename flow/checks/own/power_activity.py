import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


# duration and {(scope, net): (high time, toggles)} of a record
def read(path):
    duration = None
    nets = {}
    scopes = []
    kinds = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE "):
                scopes.append(text.split(None, 1)[1])
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")" and kinds:
                if kinds.pop() == "instance":
                    scopes.pop()
            else:
                match = NET.match(line.rstrip("\n"))
                if match:
                    nets[("/".join(scopes), match.group(2))] = (int(match.group(4)), int(match.group(5)))
    if duration is None or not nets:
        raise SystemExit(f"FAIL power_activity: {path} holds no activity record")
    return duration, nets


# the record of the whole run less the record up to the window's start
def window(arguments):
    full_duration, full = read(arguments.full)
    head_duration, head = read(arguments.head)
    duration = full_duration - head_duration
    if duration <= 0 or set(full) != set(head):
        raise SystemExit("FAIL power_activity: the two records are not of the same run")
    with open(arguments.full) as source, open(arguments.output, "w") as output:
        scopes = []
        kinds = []
        for line in source:
            text = line.strip()
            if text.startswith("(DURATION "):
                line = f"(DURATION {duration})\n"
            elif text.startswith("(INSTANCE "):
                scopes.append(text.split(None, 1)[1])
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")" and kinds:
                if kinds.pop() == "instance":
                    scopes.pop()
            else:
                match = NET.match(line.rstrip("\n"))
                if match:
                    key = ("/".join(scopes), match.group(2))
                    high = full[key][0] - head[key][0]
                    toggles = full[key][1] - head[key][1]
                    line = (f"{match.group(1)}({match.group(2)} (T0 {duration - high}) (T1 {high}) "
                            f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
            output.write(line)
    print(f"window of {duration} time units, {len(full)} nets")


# mean toggles a cycle at the outputs of the registers whose names match
def toggles(arguments):
    duration, nets = read(arguments.record)
    cycles = duration / arguments.period
    pattern = re.compile(arguments.registers)
    counts = [count for (scope, net), (_, count) in nets.items()
              if net == arguments.pin and pattern.search(scope.replace("\\", ""))]
    if not counts or cycles <= 0:
        print(f"FAIL line_toggles: no register matching {arguments.registers} in {arguments.record}")
        return 1
    rate = sum(counts) / len(counts) / cycles
    print(f"{'PASS' if rate >= arguments.minimum else 'FAIL'} line_toggles: {rate:.3f} a cycle over "
          f"{len(counts)} line registers in {cycles:.0f} cycles (at least {arguments.minimum})")
    return 0 if rate >= arguments.minimum else 1


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("window")
command.add_argument("full")
command.add_argument("head")
command.add_argument("output")
command = commands.add_parser("toggles")
command.add_argument("record")
command.add_argument("--registers", required=True)
command.add_argument("--pin", default="QN")
command.add_argument("--period", type=float, required=True)
command.add_argument("--minimum", type=float, default=0.3)
arguments = parser.parse_args()
if arguments.command == "window":
    window(arguments)
else:
    sys.exit(toggles(arguments))
