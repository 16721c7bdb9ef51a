#!/usr/bin/env python3
import json
import sys


def main(source, top):
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]

    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, "%s[%d]" % (name, index))

    drivers = {}
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell

    flops = [cell for cell in cells.values() if cell["type"] == "$dff"]
    if len(flops) != sum(1 for cell in cells.values() if "CLK" in cell["connections"]):
        sys.exit("top_pairs: a flip-flop that is not a plain $dff is left")
    flop_bits = {bit for cell in flops for bit in cell["connections"]["Q"]}

    # a register is paired when each of its bits meets a register bit of the other design
    points = [cell["connections"] for cell in cells.values() if cell["type"] == "$equiv"]
    gold_bits = set()
    gate_bits = set()
    for point in points:
        gold, gate = point["A"][0], point["B"][0]
        if gold in flop_bits and gate in flop_bits and gold != gate:
            gold_bits.add(gold)
            gate_bits.add(gate)
    unpaired = sorted(flop_bits - gold_bits - gate_bits, key=str)
    if unpaired:
        sys.exit("top_pairs: %d register bits without a namesake, first %s"
                 % (len(unpaired), ", ".join(names.get(bit, str(bit)) for bit in unpaired[:5])))
    gold_flops = [cell for cell in flops if cell["connections"]["Q"][0] in gold_bits]
    gate_flops = [cell for cell in flops if cell["connections"]["Q"][0] in gate_bits]
    if len(gold_flops) != len(gate_flops) or len(gold_bits) != len(gate_bits):
        sys.exit("top_pairs: %d registers against %d" % (len(gold_flops), len(gate_flops)))

    # every output, the tile's pins among them, is an $equiv point
    outputs = [bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]]
    loose = [bit for bit in outputs if drivers.get(bit, {}).get("type") != "$equiv"]
    if loose:
        sys.exit("top_pairs: output %s is not compared" % names.get(loose[0], str(loose[0])))

    print("%d registers of %d bits paired by name, %d output bits, %d points"
          % (len(gate_flops), len(gate_bits), len(outputs), len(points)))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: top_pairs.py EQUIV.json TOP")
    main(*sys.argv[1:])
