import argparse
import os
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


# duration and {(scope, net): (high time, toggles)} of a record
def read(path):
    duration = None
    nets = {}
    scopes = []
    kinds = []
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL power_activity: no activity record {path}")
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


# mean toggles a cycle at the outputs of the tap registers
def tap_rate(arguments, duration, nets):
    cycles = duration / arguments.period
    pattern = re.compile(arguments.taps)
    counts = [count for (scope, net), (_, count) in nets.items()
              if net == arguments.pin and pattern.search(scope.replace("\\", ""))]
    if len(counts) != arguments.tap_count or cycles <= 0:
        print(f"FAIL line_toggles: {len(counts)} registers match {arguments.taps} in {arguments.record}, "
              f"{arguments.tap_count} expected")
        return 1
    rate = sum(counts) / len(counts) / cycles
    passed = rate >= arguments.minimum
    print(f"{'PASS' if passed else 'FAIL'} line_toggles: {rate:.3f} a cycle over {len(counts)} tap registers "
          f"in {cycles:.0f} cycles (at least {arguments.minimum})")
    return 0 if passed else 1


# writes of every ring word register against the advances of its tile
def ring_writes(arguments, duration, nets):
    rings = re.compile(arguments.rings)
    word_gate = re.compile(arguments.word_gates)
    root_gate = re.compile(arguments.root_gate)
    registers = []
    word_pulses = {}
    root_pulses = {}
    reset_low = {}

    # clocks start low, so a clock rises once more than it falls when it ends high
    for (scope, net), (high, count) in nets.items():
        parent, _, name = scope.rpartition("/")
        name = name.replace("\\", "")
        rises = (count + 1) // 2
        gate = word_gate.fullmatch(name)
        if net == arguments.clock_pin and rings.search(name):
            registers.append((parent, int(re.findall(r"g_word\[(\d+)\]", name)[-1]), rises))
        elif net == arguments.gate_pin and gate:
            word_pulses.setdefault(parent, {})[int(gate.group(1))] = rises
        elif net == arguments.gate_pin and root_gate.fullmatch(name):
            root_pulses[parent] = rises
        elif net == arguments.reset:
            reset_low[scope] = duration - high

    if len(registers) != arguments.ring_count:
        print(f"FAIL ring_writes: {len(registers)} registers match {arguments.rings} in {arguments.record}, "
              f"{arguments.ring_count} expected")
        return 1

    # An advance enables exactly one word gate, so the word gates count the
    # advances. The root gate must agree once its reset cycles are taken off,
    # because it is enabled while the reset is asserted too. A window's edge
    # can split a reset cycle, hence one cycle of slack.
    advances = {}
    for tile in sorted({parent for parent, _, _ in registers}):
        words = word_pulses.get(tile, {})
        if tile not in root_pulses or tile not in reset_low or sorted(words) != list(range(arguments.words)):
            print(f"FAIL ring_writes: {tile} lacks its root gate, its reset or one of its {arguments.words} word gates")
            return 1
        advances[tile] = sum(words.values())
        if advances[tile] == 0:
            print(f"FAIL ring_writes: {tile} made no advance in {arguments.record}")
            return 1
        by_root = root_pulses[tile] - round(reset_low[tile] / arguments.period)
        if abs(by_root - advances[tile]) > 1:
            print(f"FAIL ring_writes: {tile} made {advances[tile]} advances by its word gates "
                  f"and {by_root} by its root gate")
            return 1

    # The write index is 0 after reset and steps once an advance, so after A
    # advances each word has been written A/15 times rounded up or down. One
    # write either way is the tolerance.
    failures = []
    by_word = {}
    for tile, word, writes in registers:
        by_word.setdefault(word, []).append(writes / advances[tile])
        if abs(writes - advances[tile] / arguments.words) >= 1:
            failures.append((tile, word, writes))
    fewest = min(advances.values())
    print(f"ring words: {len(registers)} registers in {len(advances)} tiles, "
          f"{fewest} to {max(advances.values())} advances a tile")
    print("word  registers  writes per advance  lowest   highest")
    for word in sorted(by_word):
        values = by_word[word]
        print(f"{word:4}  {len(values):9}  {sum(values) / len(values):18.5f}  {min(values):.5f}  {max(values):.5f}")
    if failures:
        tile, word, writes = failures[0]
        print(f"FAIL ring_writes: {len(failures)} registers one write or more off 1/{arguments.words} of the advances, "
              f"first in word {word} of {tile} with {writes} writes in {advances[tile]} advances")
        return 1
    print(f"PASS ring_writes: every ring word register written {1 / arguments.words:.5f} an advance "
          f"within one write ({1 / fewest:.5f} at {fewest} advances)")
    return 0


def toggles(arguments):
    duration, nets = read(arguments.record)
    return tap_rate(arguments, duration, nets) | ring_writes(arguments, duration, nets)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("window")
command.add_argument("full")
command.add_argument("head")
command.add_argument("output")
command = commands.add_parser("toggles")
command.add_argument("record")
command.add_argument("--period", type=float, required=True)
command.add_argument("--taps", required=True)
command.add_argument("--tap-count", type=int, required=True)
command.add_argument("--pin", default="QN")
command.add_argument("--minimum", type=float, default=0.3)
command.add_argument("--rings", required=True)
command.add_argument("--ring-count", type=int, required=True)
command.add_argument("--words", type=int, required=True)
command.add_argument("--word-gates", required=True)
command.add_argument("--root-gate", required=True)
command.add_argument("--gate-pin", default="GCLK")
command.add_argument("--clock-pin", default="CLK")
command.add_argument("--reset", default="rst_n")
arguments = parser.parse_args()
if arguments.command == "window":
    window(arguments)
else:
    sys.exit(toggles(arguments))
