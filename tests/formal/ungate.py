#!/usr/bin/env python3
import json
import sys


def fail(message):
    sys.exit("ungate: " + message)


def main(source, target, top):
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    clock = module["ports"]["clk"]["bits"]
    if len(clock) != 1:
        fail("no one-bit clk port on " + top)

    users = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    users.setdefault(bit, []).append((name, port))

    # Each kit clock gate becomes an ideal enable: its flip-flops take the latch's input as their
    # enable and clk as their clock. The latch holds the enable through the high phase, so in a
    # model of whole cycles the two agree, and the proof runs on one clock.
    gates = 0
    for name in [name for name, cell in cells.items() if cell["type"] == "$dlatch"]:
        latch = cells[name]
        wires = latch["connections"]
        if int(latch["parameters"]["EN_POLARITY"], 2) != 0 or wires["EN"] != clock or len(wires["Q"]) != 1:
            fail("latch %s is not a clock gate on clk" % name)

        # the gate's and, the latch's only reader
        readers = users.get(wires["Q"][0], [])
        if len(readers) != 1 or cells[readers[0][0]]["type"] != "$and":
            fail("latch %s feeds more than its gate" % name)
        gate_name = readers[0][0]
        gate = cells[gate_name]["connections"]
        if sorted([gate["A"], gate["B"]]) != sorted([clock, wires["Q"]]):
            fail("gate %s is not clk and its latch" % gate_name)

        # its flip-flops, which must be all that reads the gated clock
        for flop_name, port in users.get(gate["Y"][0], []):
            flop = cells[flop_name]
            if flop["type"] != "$dff" or port != "CLK" or int(flop["parameters"]["CLK_POLARITY"], 2) != 1:
                fail("gated clock of %s reaches %s.%s" % (name, flop_name, port))
            flop["type"] = "$dffe"
            flop["parameters"]["EN_POLARITY"] = "1"
            flop["connections"]["EN"] = wires["D"]
            flop["connections"]["CLK"] = clock
            flop["port_directions"]["EN"] = "input"
        del cells[name]
        del cells[gate_name]
        gates += 1

    for name, cell in cells.items():
        if cell["type"] in ("$dff", "$dffe") and cell["connections"]["CLK"] != clock:
            fail("flip-flop %s is not on clk" % name)
        if cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr"):
            fail("latch %s is left" % name)

    with open(target, "w") as handle:
        json.dump(design, handle)
    print("ungate: %d clock gates in %s" % (gates, top))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: ungate.py SOURCE.json TARGET.json TOP")
    main(*sys.argv[1:])
