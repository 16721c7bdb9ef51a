#!/usr/bin/env python3
import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) (\(T0 \d+\) \(T1 \d+\) .*)\)$")


def scopes_of(path):
    scopes = []
    kinds = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scopes.append(text.split(None, 1)[1])
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")" and kinds:
                if kinds.pop() == "instance":
                    scopes.pop()
            yield line, scopes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="the activity record of a run")
    parser.add_argument("output", help="the altered record")
    parser.add_argument("word", type=int, help="the ring word whose registers take the root clock")
    parser.add_argument("--root-gate", default="u_clock_gate.u_cell")
    arguments = parser.parse_args()

    # the root gate's output in each tile
    root = {}
    for line, scopes in scopes_of(arguments.record):
        match = NET.match(line.rstrip("\n"))
        if match and match.group(2) == "GCLK" and scopes[-1] == arguments.root_gate:
            root["/".join(scopes[:-1])] = match.group(3)

    register = re.compile(rf"g_word\[{arguments.word}\]\.value\[")
    changed = 0
    with open(arguments.output, "w") as output:
        for line, scopes in scopes_of(arguments.record):
            match = NET.match(line.rstrip("\n"))
            if match and match.group(2) == "CLK" and register.search(scopes[-1]):
                tile = "/".join(scopes[:-1])
                if tile not in root:
                    print(f"{tile} has no {arguments.root_gate}")
                    return 1
                line = f"{match.group(1)}(CLK {root[tile]})\n"
                changed += 1
            output.write(line)
    if not changed:
        print(f"no register of word {arguments.word} in {arguments.record}")
        return 1
    print(f"{arguments.output}: {changed} registers of word {arguments.word} on the root clock of {len(root)} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
