#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--share", type=float, default=0.4)
    arguments = parser.parse_args()

    with open(arguments.def_file) as file:
        text = file.read()
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;.*?^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"no COMPONENTS section in {arguments.def_file}")
        return 1

    # the first logic cells of the regular and low thresholds take their SLVT twins
    pattern = re.compile(r"^(\s*-\s+\S+\s+)((?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(R|L)\b", re.M)
    candidates = len(pattern.findall(section[0]))
    wanted = int(candidates * arguments.share)
    swapped = 0

    def swap(match):
        nonlocal swapped
        if swapped >= wanted:
            return match[0]
        swapped += 1
        return match[1] + match[2] + "SL"

    body = pattern.sub(swap, section[0])
    with open(arguments.output, "w") as file:
        file.write(text[:section.start()] + body + text[section.end():])
    print(f"swapped {swapped} of {candidates} cells to SLVT in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
