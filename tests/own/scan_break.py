#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
SPARE_FLOP = re.compile(r"^\\?spare_flop_")


def pin(body, name):
    match = re.search(rf"\.{name}\(([^()]*)\)", body)
    return match[1].strip() if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["skip", "enable", "spare-clock"], required=True)
    parser.add_argument("--index", type=int, default=2000)
    parser.add_argument("--name", help="part of the name of the flop to break")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    flops = list(FLOP.finditer(text))
    spares = [flop for flop in flops if SPARE_FLOP.match(flop[1])]
    flops = [flop for flop in flops if not SPARE_FLOP.match(flop[1])]
    if arguments.fault == "spare-clock":
        # the first spare flop takes the clock net of the first functional flop in place of its tie
        if not spares or not flops:
            print(f"{arguments.netlist} has {len(spares)} spare and {len(flops)} functional scan flops")
            return 1
        target = spares[0]
        clock = pin(flops[0][2], "CLK")
        body = re.sub(r"\.CLK\([^()]*\)", f".CLK({clock})", target[2])
        start, end = target.span(2)
        with open(arguments.output, "w") as file:
            file.write(text[:start] + body + text[end:])
        print(f"{arguments.output}: {target[1]} is clocked by {clock} instead of {pin(target[2], 'CLK')}")
        return 0
    if len(flops) <= arguments.index:
        print(f"{arguments.netlist} has only {len(flops)} scan flops")
        return 1
    by_scan_input = {pin(flop[2], "SI"): flop for flop in flops}
    if arguments.name:
        named = [flop for flop in flops if arguments.name in flop[1]]
        if not named:
            print(f"no scan flop named like {arguments.name}")
            return 1
        flops = named
        arguments.index = 0

    if arguments.fault == "skip":
        # the next flop takes the skipped flop's scan input, and the skipped flop's is tied low
        for skipped in flops[arguments.index:]:
            following = by_scan_input.get(pin(skipped[2], "QN"))
            if following is not None:
                break
        else:
            print("no flop drives the next one's scan input directly")
            return 1
        changes = [(following, re.sub(r"\.SI\([^()]*\)", f".SI({pin(skipped[2], 'SI')})", following[2])),
                   (skipped, re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", skipped[2]))]
        what = f"{following[1]} now skips {skipped[1]}"
    else:
        target = flops[arguments.index]
        changes = [(target, re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", target[2]))]
        what = f"{target[1]} has its scan enable tied low"

    for flop, body in sorted(changes, key=lambda change: -change[0].start(2)):
        start, end = flop.span(2)
        text = text[:start] + body + text[end:]
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"{arguments.output}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
