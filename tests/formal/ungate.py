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
    clock = clock[0]

    users = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    users.setdefault(bit, []).append((name, port))

    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)

    # A latch may take its input through a multiplexer that selects an undefined value while the
    # latch is closed. The latch never passes that value, so its input is the other side.
    def latch_input(latch):
        bit = latch["connections"]["D"][0]
        name, port = drivers.get(bit, (None, None))
        if name is not None and cells[name]["type"] == "$mux" and port == "Y":
            select = cells[name]["connections"]
            if select["S"] == latch["connections"]["EN"] and select["B"] == ["x"] and len(users[bit]) == 1:
                return select["A"][0], name
        return bit, None

    # new bits for the enables of gates behind gates
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    spare = [max(used, default=1) + 1]

    def both(first, second):
        bit = spare[0]
        spare[0] += 1
        cells["$ungate$and$%d" % bit] = {
            "hide_name": 1,
            "type": "$and",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [first], "B": [second], "Y": [bit]},
        }
        return bit

    # Each kit clock gate becomes an ideal enable: its flip-flops take the latch's input as their
    # enable and clk as their clock. The latch holds the enable through the high phase, so in a
    # model of whole cycles the two agree, and the proof runs on one clock. A gate behind another
    # gate sees no edge while the first is off, so its flip-flops take both enables.
    enables = {clock: None}
    removed = set()
    gates = 0
    waiting = [name for name, cell in cells.items() if cell["type"] == "$dlatch"]
    while waiting:
        ready = [name for name in waiting if cells[name]["connections"]["EN"][0] in enables]
        if not ready:
            fail("latch %s is not a clock gate on clk" % waiting[0])
        for name in ready:
            waiting.remove(name)
            latch = cells[name]
            wires = latch["connections"]
            parent = wires["EN"][0]
            if int(latch["parameters"]["EN_POLARITY"], 2) != 0 or len(wires["EN"]) != 1 or len(wires["Q"]) != 1:
                fail("latch %s is not a clock gate on clk" % name)

            # the gate's and, the latch's only reader
            readers = users.get(wires["Q"][0], [])
            if len(readers) != 1 or cells[readers[0][0]]["type"] != "$and":
                fail("latch %s feeds more than its gate" % name)
            gate_name = readers[0][0]
            gate = cells[gate_name]["connections"]
            if sorted([gate["A"], gate["B"]]) != sorted([[parent], wires["Q"]]):
                fail("gate %s is not its clock and its latch" % gate_name)

            data, select = latch_input(latch)
            if select is not None:
                removed.add(select)
            enable = data if enables[parent] is None else both(enables[parent], data)
            enables[gate["Y"][0]] = enable
            removed.update([name, gate_name])
            gates += 1

    # the flip-flops of each gated clock, which must be all that reads it
    for net, enable in enables.items():
        if enable is None:
            continue
        for flop_name, port in users.get(net, []):
            if flop_name in removed:
                continue
            flop = cells[flop_name]
            if flop["type"] != "$dff" or port != "CLK" or int(flop["parameters"]["CLK_POLARITY"], 2) != 1:
                fail("gated clock %d reaches %s.%s" % (net, flop_name, port))
            flop["type"] = "$dffe"
            flop["parameters"]["EN_POLARITY"] = "1"
            flop["connections"]["EN"] = [enable]
            flop["connections"]["CLK"] = [clock]
            flop["port_directions"]["EN"] = "input"
    for name in removed:
        del cells[name]

    for name, cell in cells.items():
        if "CLK" in cell["connections"] and cell["connections"]["CLK"] != [clock]:
            fail("flip-flop %s is not on clk" % name)
        if cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr", "$aldff", "$aldffe"):
            fail("latch %s is left" % name)

    with open(target, "w") as handle:
        json.dump(design, handle)
    print("ungate: %d clock gates in %s" % (gates, top))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: ungate.py SOURCE.json TARGET.json TOP")
    main(*sys.argv[1:])
