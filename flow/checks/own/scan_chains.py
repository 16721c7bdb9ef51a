#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import time

from netlist import Unreadable, read_netlist, read_pin_directions

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE_FLOP = re.compile(r"^\\?spare_flop_")
SPARE_FLOP_INPUTS = ("D", "SI", "SE", "CLK")
LIBRARY_KINDS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
VTS = ("RVT", "LVT", "SLVT")


class ChainFault(Exception):
    pass


class Level:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.chains = {}
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.directions = directions
        self.masters = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        for bit in module.port_bits("output"):
            self.loads[self.find(bit)].append(("port", bit))
        for bit in module.port_bits("input"):
            self.drivers[self.find(bit)].append(("port", bit))
        for master, name, pins in module.instances:
            self.masters[name] = master
            for pin, bits in pins.items():
                if not bits:
                    continue
                if master in blocks:
                    block = blocks[master].module
                    pin_bits = block.bits(pin)
                    direction = block.directions.get(pin)
                else:
                    if master not in directions or pin not in directions[master]:
                        raise Unreadable(f"{master}.{pin} is in no LEF")
                    pin_bits = [pin]
                    direction = directions[master][pin]
                if len(pin_bits) != len(bits):
                    raise Unreadable(f"{name}.{pin} has {len(bits)} bits connected, {len(pin_bits)} expected")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    self.pins[(name, pin_bit)] = net
                    if direction == "input":
                        self.loads[net].append((name, pin_bit))
                    elif direction == "output":
                        self.drivers[net].append((name, pin_bit))

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def flops(self):
        return [name for name, master in self.masters.items() if SCAN_FLOP.match(master)]

    def spare_flops(self):
        return sorted(name for name in self.flops() if SPARE_FLOP.match(name))

    # the chain elements that a net reaches through buffers and inverters
    def successors(self, net, inverted):
        found = []
        queue = [(net, inverted)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, pin, inverted))
                    continue
                master = self.masters[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, pin, inverted))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", name, pin, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pins.get((name, "Y"))
                    if output is not None:
                        queue.append((output, inverted ^ bool(INVERTER.match(master))))
        return found

    def trace(self, start):
        net = self.find(start)
        inverted = False
        elements = []
        visited = set()
        limit = len(self.masters) + 1
        while len(elements) <= limit:
            found = self.successors(net, inverted)
            if len(found) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
                raise ChainFault(f"{start}: after {len(elements)} elements, net {net} reaches {where}")
            kind, name, pin, inverted = found[0]
            if kind == "port":
                return elements, pin, inverted
            if (name, pin) in visited:
                raise ChainFault(f"{start}: loops back to {name}")
            visited.add((name, pin))
            if kind == "flop":
                elements.append(("flop", name, 1))
                inverted = not inverted
                net = self.pins[(name, "QN")]
            else:
                chain = int(pin[len("scan_in["):-1])
                block = self.blocks[self.masters[name]]
                if chain not in block.chains:
                    raise ChainFault(f"{start}: chain {chain} of {name} was not traced")
                length, block_inverted = block.chains[chain]
                elements.append(("block", (name, chain), length))
                inverted ^= block_inverted
                net = self.pins.get((name, f"scan_out[{chain}]"))
                if net is None:
                    raise ChainFault(f"{start}: {name} scan_out[{chain}] is open")
        raise ChainFault(f"{start}: no end after {limit} elements")


# spare flops sit on no chain, with every input on a tie cell and every output open
def check_spares(level, planned, on_chains):
    faults = []
    spares = level.spare_flops()
    if len(spares) != planned:
        faults.append(f"{len(spares)} spare flip-flops, {planned} planned")
    for flop in spares:
        if on_chains[flop]:
            faults.append(f"spare flip-flop {flop} is on a chain")
        for pin in SPARE_FLOP_INPUTS:
            net = level.pins.get((flop, pin))
            if net is None:
                faults.append(f"spare flip-flop {flop} has {pin} open")
                continue
            drivers = level.drivers.get(net, [])
            ties = [name for name, _ in drivers if name != "port" and TIE.match(level.masters[name])]
            if len(drivers) != 1 or not ties:
                what = ", ".join(f"{name} {pin_name}" for name, pin_name in drivers) or "nothing"
                faults.append(f"spare flip-flop {flop} has {pin} on net {net}, driven by {what}, not by a tie cell")
        master = level.masters[flop]
        for pin, direction in level.directions.get(master, {}).items():
            net = level.pins.get((flop, pin))
            if direction == "output" and net is not None and level.loads.get(net):
                loads = ", ".join(f"{name} {pin_name}" for name, pin_name in level.loads[net][:3])
                faults.append(f"spare flip-flop {flop} drives {loads} from {pin}")
    return len(spares), faults


def check_level(level, top_chains, planned_spares):
    faults = []
    chains = {}
    inputs = [bit for bit in level.module.port_bits("input") if bit.startswith("scan_in[")]
    if len(inputs) != top_chains:
        faults.append(f"{len(inputs)} scan inputs, {top_chains} expected")
    on_chains = collections.Counter()
    level.chains = {}
    for index in range(len(inputs)):
        try:
            elements, end, inverted = level.trace(f"scan_in[{index}]")
        except ChainFault as fault:
            faults.append(str(fault))
            continue
        if end != f"scan_out[{index}]":
            faults.append(f"scan_in[{index}] ends at {end}")
        flops = [name for kind, name, _ in elements if kind == "flop"]
        on_chains.update(flops)
        blocks = [name for kind, name, _ in elements if kind == "block"]
        length = sum(size for _, _, size in elements)
        chains[index] = (elements, length, inverted)
        level.chains[index] = (length, inverted)
        if level.blocks:
            instance = blocks[0][0] if blocks else ""
            if blocks != [(instance, chain) for chain in range(4)] or re.findall(r"\d+", instance) != [str(index)]:
                path = ", ".join(f"{name} chain {chain}" for name, chain in blocks) or "no block"
                faults.append(f"chain {index} runs through {path}, not chains 0 to 3 of tile {index}")
            if not flops or elements[-1][0] != "flop" or any(kind == "flop" for kind, _, _ in elements[:-len(flops)]):
                faults.append(f"chain {index} does not end with its own segment of the top")
    off = [flop for flop in level.flops() if not SPARE_FLOP.match(flop) and on_chains[flop] != 1]
    if off:
        faults.append(f"{len(off)} functional scan flops on no chain or on several ({', '.join(sorted(off)[:3])})")
    spares, spare_faults = check_spares(level, planned_spares, on_chains)
    faults += spare_faults
    return chains, faults, spares, not spare_faults


def write_models(path, masters, library_dir):
    libraries = []
    for vt in VTS:
        for kind in LIBRARY_KINDS:
            found = [name for name in sorted(os.listdir(library_dir))
                     if name.startswith(f"asap7sc7p5t_{kind}_{vt}_TT_nldm") and name.endswith((".lib", ".lib.gz"))]
            if not found:
                raise Unreadable(f"no {kind} {vt} library in {library_dir}")
            libraries.append(os.path.join(library_dir, found[-1]))
    liberty_models = path + ".liberty.v"
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {liberty_models}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise Unreadable(f"cell models from Liberty failed: {error}") from None
    if result.returncode != 0:
        raise Unreadable(f"cell models from Liberty failed: {result.stderr.strip()[-300:]}")
    with open(liberty_models) as file:
        text = file.read()
    # the clock gates have no function in liberty, so they get a latch model here
    gates = sorted(master for master in masters if CLOCK_GATE.match(master))
    for master in gates:
        text += (f"\nmodule {master} (input CLK, input ENA, input SE, output GCLK);\n"
                 "  reg enable_latched;\n"
                 "  always @(CLK or ENA or SE)\n"
                 "    if (!CLK)\n"
                 "      enable_latched = ENA | SE;\n"
                 "  assign GCLK = CLK & enable_latched;\n"
                 "endmodule\n")
    missing = [master for master in masters if not re.search(rf"^module {re.escape(master)}\b", text, re.M)]
    if missing:
        raise Unreadable(f"no model for {', '.join(sorted(missing)[:5])}")
    with open(path, "w") as file:
        file.write(text)


def random_bits(width):
    words = (width + 31) // 32
    return "{" + ", ".join(["$urandom"] * words) + "}" if words > 1 else "$urandom"


def write_bench(path, module, chains, extra_cycles):
    count = len(chains)
    lengths = [chains[index][1] for index in range(count)]
    inverts = [int(chains[index][2]) for index in range(count)]
    cycles = max(lengths) + extra_cycles
    declarations = []
    drives = []
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        span = f"[{width - 1}:0] " if port in module.ranges else ""
        connections.append(f"    .{port}({port})")
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            continue
        if module.directions[port] == "input":
            declarations.append(f"  logic {span}{port};")
            drives.append(f"      {port} = {random_bits(width)};")
        else:
            declarations.append(f"  wire {span}{port};")
    text = f"""`timescale 1ns/1ps
module scan_bench;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTHS [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  localparam bit INVERTS [CHAINS] = '{{{", ".join(map(str, inverts))}}};
  localparam int SEARCH = 64;

  logic clk = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
{chr(10).join(declarations)}

  bit sent [CHAINS][CYCLES+1];
  bit seen [CHAINS][CYCLES+1];
  int failures = 0;
  int count;

  {module.name} u_dut (
{("," + chr(10)).join(connections)}
  );

  always #2.5 clk = ~clk;

  function automatic int mismatches(int chain, int length, bit inverts);
    int count = 0;
    for (int cycle = length; cycle <= CYCLES; cycle++)
      if (seen[chain][cycle] != (sent[chain][cycle - length + 1] ^ inverts))
        count++;
    return count;
  endfunction

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
{chr(10).join(drives)}
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      count = mismatches(chain, LENGTHS[chain], INVERTS[chain]);
      $display("chain %0d: length %0d, inverting %0d, %0d bits compared, %0d mismatches", chain,
               LENGTHS[chain], INVERTS[chain], CYCLES - LENGTHS[chain] + 1, count);
      if (count != 0) begin
        failures++;
        for (int length = LENGTHS[chain] - SEARCH; length <= LENGTHS[chain] + SEARCH; length++)
          for (int polarity = 0; polarity < 2; polarity++)
            if (length >= 1 && length <= CYCLES && mismatches(chain, length, 1'(polarity)) == 0)
              $display("chain %0d: the output follows at length %0d, inverting %0d", chain, length, polarity);
      end
    end
    if (failures == 0)
      $display("SHIFT MATCH");
    else
      $display("SHIFT MISMATCH");
    $finish;
  end
endmodule
"""
    with open(path, "w") as file:
        file.write(text)


def run(command, log, cwd=None):
    with open(log, "w") as file:
        try:
            return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd, timeout=3600).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            file.write(f"{error}\n")
            return -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--top", help="the top's final netlist, with the tile as a block")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--extra-cycles", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-flops", action="append", default=[], metavar="LEVEL=COUNT",
                        help="planned spare flip-flops of a level, none where not given")
    arguments = parser.parse_args()
    planned = {}
    for item in arguments.spare_flops:
        level_name, _, count = item.partition("=")
        if not count.isdigit():
            parser.error(f"--spare-flops {item}: LEVEL=COUNT expected")
        planned[level_name] = int(count)
    started = time.time()
    os.makedirs(arguments.build, exist_ok=True)

    try:
        directions = read_pin_directions(arguments.lef)
        tile_modules = read_netlist(arguments.tile)
        if "thin_tile" not in tile_modules:
            raise Unreadable(f"no module thin_tile in {arguments.tile}")
        tile = Level(tile_modules["thin_tile"], directions, {})
        levels = [("thin_tile", tile, 4, [arguments.tile])]
        if arguments.top:
            top_modules = read_netlist(arguments.top)
            if "merlot_aoi" not in top_modules:
                raise Unreadable(f"no module merlot_aoi in {arguments.top}")
            top = Level(top_modules["merlot_aoi"], directions, {"thin_tile": tile})
            levels.append(("merlot_aoi", top, 8, [arguments.top, arguments.tile]))
    except Unreadable as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    verdicts = []
    for name, level, count, files in levels:
        chains, faults, spares, spares_tied = check_level(level, count, planned.get(name, 0))
        for fault in faults:
            print(f"{name}: {fault}")
        if spares_tied:
            print(f"{name}: {spares} spare flip-flops off the chains, each tied")
        if len(chains) != count:
            verdicts.append((name, False, "chains that could not be traced"))
            continue
        for index in range(count):
            elements, length, inverted = chains[index]
            own = sum(1 for kind, _, _ in elements if kind == "flop")
            blocks = [(block, size) for kind, block, size in elements if kind == "block"]
            detail = ""
            if blocks:
                sizes = " + ".join(str(size) for _, size in blocks)
                detail = f" ({blocks[0][0][0]} chains 0 to 3: {sizes}, then {own} own)"
            print(f"{name} chain {index}: {length} flops{detail}, {'inverting' if inverted else 'not inverting'}")

        work = os.path.join(arguments.build, name)
        os.makedirs(work, exist_ok=True)
        masters = set(level.masters.values()) - set(level.blocks)
        if level.blocks:
            masters |= set(tile.masters.values())
        bench = os.path.join(work, "bench.sv")
        models = os.path.join(work, "cells.v")
        try:
            write_models(models, masters, arguments.liberty_dir)
        except Unreadable as error:
            verdicts.append((name, False, str(error)))
            continue
        write_bench(bench, level.module, chains, arguments.extra_cycles)
        build = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_bench",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                 "-CFLAGS", "-O1", "-Mdir", os.path.join(work, "obj"), bench, models] + files
        if run(build, os.path.join(work, "build.log")) != 0:
            verdicts.append((name, False, f"the simulator build failed, see {work}/build.log"))
            continue
        log = os.path.join(work, "shift.log")
        status = run([os.path.join(work, "obj", "Vscan_bench"), "+verilator+rand+reset+2",
                      f"+verilator+seed+{arguments.seed}"], log)
        with open(log) as file:
            lines = file.read().splitlines()
        for line in lines:
            if line.startswith("chain"):
                print(f"{name} {line}")
        matched = status == 0 and "SHIFT MATCH" in lines
        if not matched and "SHIFT MISMATCH" not in lines:
            faults.append(f"the shift simulation ended without a verdict, see {log}")
        verdicts.append((name, matched and not faults, f"{count} chains of "
                         + ", ".join(str(chains[index][1]) for index in range(count)) + f", {spares} spare flops"))

    seconds = time.time() - started
    passed = all(ok for _, ok, _ in verdicts) and len(verdicts) == len(levels)
    summary = "; ".join(f"{name} {'ok' if ok else 'failed'}: {detail}" for name, ok, detail in verdicts)
    print(f"{'PASS' if passed else 'FAIL'} scan_shift: {summary} ({seconds:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
