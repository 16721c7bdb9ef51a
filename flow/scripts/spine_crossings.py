#!/usr/bin/env python3
"""Horizontal wires across the top's spine per gcell column by net class, and the structure check of
the feeders' group selections.

The classes come from the logic in the fan-in of each feeder's beat pixel registers back to
registers, tiles and ports. A net's support is the set of registers, tiles and ports that reach it
through logic alone. The index of feeder k at level i is its position register bit i and its offset
register bit i in the row slot. A net is
  read-slot bit    driven by one read-slot register, through buffers or inverters at most;
  select           in a group selection, reaches no read-slot register and either index bits of one
                   level of a feeder or a kept term (the gated selects and the terms themselves);
  decoded enable   in a group selection, reaches no read-slot register nor kept term and index bits
                   of two or more levels of a feeder;
  partial result   in a group selection, reaches read-slot registers through logic;
  other            any other net, the index counters' own logic among them.

With --netlist-check the script reads the connectivity and the cell functions (liberty) of the top
and fails unless the rules below hold. Nets are followed through buffers and inverters, so a buffered
or inverted copy of a net counts as the net. Tree nodes are found from the function of the gates
above the slot registers, not from their names, because the router renames some kept nets. A node is
one gate, or a few gates whose partial products each read one child beside the node's select. SPLIT
is derived from the width of the kept gated selects (SPLIT times the subtrees that hold image
groups), or given with --split.
  1  Every node of the tree that holds image groups is found. Its gates read its two children (one,
     where the other holds no image group) and its level's select pair, and choose between the
     children as the index does, in the same sense for every node of a level.
  2  A node at levels 1 to SPLIT reads its own subtree's gated select and the inverse of that very
     net, never the shared index bit or an inverter of it. A gated select is driven by a gate that
     reads its subtree's kept term and nets that reach only its level's index bit and the boundary
     register, and is low while the term is low.
  3  Every subtree has a kept term. It reaches only index bits of the levels above SPLIT and the
     feeder's boundary register (terms from the index), or only term registers of its feeder and
     the boundary register (registered terms). A term register in the feeder is loaded from the
     feeder's index and boundary registers, because it takes the terms of the next index, whose
     carry reads the low bits too. One in the row slot is loaded from the sources of the offset
     bits above SPLIT, or is constant.
  4  No gate in the fan-in of the beat pixel registers reads slot data or a partial result beside a
     kept term, a decoded enable or any other control than a node's selects, except in the beat
     gate's cone at the root (see below).
  5  Every kept net in the netlist (tree, gated, gated_n, terms) has a load past its buffers.

Folded nodes. In the final netlists the router's restructuring folds a node that has a zero child
into its parent at the zero-padded ends of the tree: the parent's gate then ANDs the folded node's
live child with the folded node's select beside its own inputs (an AND3 or AO32 reading the selects
of two levels), and the folded node's kept net is gone. Such a gate is taken as the parent node when
every folded node has a zero child, every select is that of its own level and subtree (rule 2 below
SPLIT) and the gate computes the parent's choice. Folded nodes and the gates that fold them are
counted in the report. A gate that folds a node with two live children fails rule 1, because it
decodes the index. The restructuring also builds some roots inside the beat gate (an OA21, an AND3
and an AOI21 in place of the root's AO32 and the beat NAND2). That cone is accepted when it reads
only the root's children, their selects and controls that reach neither an index bit nor a kept
term, and gives for every value of those controls either a constant or the root's choice.
"""

import argparse
import collections
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
POSITION = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.position\[(\d+)\]")
OFFSET = re.compile(r"u_row_assembler\.offset_n\[(\d+)\]")
SLOT = re.compile(r"u_row_assembler\.pixels_n\[(\d+)\]")
BEAT = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.pixels_n\[(\d+)\]")
BOUNDARY = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.boundary\b(?!\[)")
POSITION_TERM = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.position_terms\[(\d+)\]")
SLOT_TERM = re.compile(r"u_row_assembler\.terms_n\[(\d+)\]")
TREE = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.u_select\.tree\[(\d+)\]$")
GATED = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.u_select\.(gated|gated_n)\[(\d+)\]$")
TERM = re.compile(r"g_strip\[(\d+)\]\.u_feeder\.terms\[(\d+)\]$")
OFFSET_BITS = 7
INDEX_BITS = 8
IMAGE_FIRST = 2
IMAGE_GROUPS = 128
HORIZONTAL = ("M2", "M4", "M6")
CLASSES = ("decoded enable", "select", "read-slot bit", "partial result", "other")
EXAMPLES = 8
WIDEST = 10


# cell functions

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
LIBERTY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
LIBERTY_STATE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b")
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01!*&+|^()'])")


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        found = TOKEN.match(text, position)
        if not found:
            raise ValueError(f"function {text!r}: unparsed at {text[position:]!r}")
        tokens.append(found.group(1))
        position = found.end()
    tokens.append(None)
    at = [0]

    def peek():
        return tokens[at[0]]

    def take():
        at[0] += 1
        return tokens[at[0] - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"function {text!r}: unbalanced")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        nodes = [factor()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            nodes.append(factor())
        return nodes[0] if len(nodes) == 1 else ("and", nodes)

    def exclusive():
        nodes = [product()]
        while peek() == "^":
            take()
            nodes.append(product())
        return nodes[0] if len(nodes) == 1 else ("xor", nodes)

    def expression():
        nodes = [exclusive()]
        while peek() in ("+", "|"):
            take()
            nodes.append(exclusive())
        return nodes[0] if len(nodes) == 1 else ("or", nodes)

    tree = expression()
    if peek() is not None:
        raise ValueError(f"function {text!r}: trailing {peek()!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    results = [evaluate(node, values, mask) for node in tree[1]]
    total = results[0]
    for value in results[1:]:
        total = total & value if kind == "and" else total | value if kind == "or" else total ^ value
    return total


def read_liberty(paths):
    """Inputs, output functions and state of each cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                stripped = line.lstrip()
                if not stripped or stripped[0] not in "cpdfslc":
                    continue
                found = LIBERTY_CELL.match(line)
                if found:
                    cell = cells.setdefault(found.group(1), {"inputs": [], "functions": {}, "outputs": [], "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                found = LIBERTY_PIN.match(line)
                if found:
                    pin = found.group(1)
                    continue
                found = LIBERTY_DIRECTION.match(line)
                if found and pin is not None:
                    (cell["inputs"] if found.group(1) == "input" else cell["outputs"]).append(pin)
                    continue
                found = LIBERTY_FUNCTION.match(line)
                if found and pin is not None:
                    try:
                        cell["functions"][pin] = parse_function(found.group(1))
                    except ValueError as error:
                        sys.exit(f"FAIL: {path}: {error}")
                    continue
                if LIBERTY_STATE.match(line):
                    cell["state"] = True
    if not cells:
        sys.exit(f"no cells in {paths}")
    return cells


# connectivity

class Design:
    """Instances, drivers and loads of a connectivity dump; nets by their names without escapes."""

    def __init__(self, path, cells=None):
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.cells = cells
        current = None
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "B" and len(fields) == 4:
                    name, direction, net = fields[1], fields[2], fields[3].replace("\\", "")
                    if direction == "INPUT":
                        self.driver[net] = (None, name)
                    else:
                        self.loads[net].append((None, name))
                elif kind == "I" and len(fields) == 4:
                    name = fields[1].replace("\\", "")
                    current = {"name": name, "master": fields[2], "type": fields[3], "inputs": [], "outputs": []}
                    self.insts[name] = current
                elif kind == "P" and len(fields) == 4 and current is not None:
                    pin, direction, net = fields[1], fields[2], fields[3].replace("\\", "")
                    if direction == "OUTPUT":
                        current["outputs"].append((pin, net))
                        self.driver[net] = (current["name"], pin)
                    elif direction == "INPUT":
                        current["inputs"].append((pin, net))
                        self.loads[net].append((current["name"], pin))
                    else:
                        sys.exit(f"{path}:{number}: pin of direction {direction}: {line.strip()}")
                else:
                    sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
        if not self.insts:
            sys.exit(f"{path}: no instances")
        self.kinds = {}
        self.resolved = {}
        self.supports = {}
        self.tables = {}

    def nets(self):
        return set(self.driver) | set(self.loads)

    def kind(self, inst):
        """source, buffer, inverter, constant or gate."""
        master = inst["master"]
        if master in self.kinds:
            return self.kinds[master]
        if inst["type"] == "BLOCK":
            kind = "source"
        elif self.cells is None:
            kind = ("source" if SEQUENTIAL.match(master) else "buffer" if re.match(r"^(BUF|HB)", master)
                    else "inverter" if master.startswith("INV") else "gate")
        else:
            cell = self.cells.get(master)
            if cell is None:
                sys.exit(f"FAIL selection check: no liberty function for master {master} (instance {inst['name']})")
            if cell["state"] or any(pin not in cell["functions"] for pin in cell["outputs"]):
                kind = "source"
            elif len(cell["outputs"]) == 1 and len(cell["inputs"]) == 1:
                function = cell["functions"][cell["outputs"][0]]
                kind = ("buffer" if function == ("var", cell["inputs"][0]) else
                        "inverter" if function == ("not", ("var", cell["inputs"][0])) else "gate")
            elif not cell["inputs"]:
                kind = "constant"
            else:
                kind = "gate"
        self.kinds[master] = kind
        return kind

    def resolve(self, net):
        """The net behind buffers and inverters, and the number of inversions modulo 2."""
        if net in self.resolved:
            return self.resolved[net]
        start, polarity, seen = net, 0, set()
        while True:
            source = self.driver.get(net)
            if source is None or source[0] is None or net in seen:
                break
            seen.add(net)
            inst = self.insts[source[0]]
            kind = self.kind(inst)
            if kind not in ("buffer", "inverter"):
                break
            polarity ^= kind == "inverter"
            net = inst["inputs"][0][1]
        self.resolved[start] = (net, polarity)
        return net, polarity

    def source_tag(self, net):
        """A register output as (instance, Q) with its inversion, a tile pin or a port; None for logic."""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net), 0
        if source[0] is None:
            return ("port", source[1]), 0
        inst = self.insts[source[0]]
        if self.kind(inst) != "source":
            return None, 0
        if inst["type"] != "BLOCK" and source[1] in ("Q", "QN"):
            return (inst["name"], "Q"), int(source[1] == "QN")
        return (inst["name"], source[1]), 0

    def fold(self, net, memo, leaf, combine):
        """Value of a net from its fan-in through logic: leaf gives that of a register, a port or a
        marked net (None for logic), combine that of a gate from its inputs' values."""
        stack, expanded = [net], set()
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            value = leaf(top)
            if value is not None:
                memo[top] = value
                stack.pop()
                continue
            inst = self.insts[self.driver[top][0]]
            missing = [n for _, n in inst["inputs"] if n not in memo]
            if missing:
                if top in expanded:
                    sys.exit(f"FAIL: combinational loop through {inst['name']}")
                expanded.add(top)
                stack.extend(missing)
                continue
            memo[top] = combine(inst, [memo[n] for _, n in inst["inputs"]])
            stack.pop()
        return memo[net]

    def is_logic(self, net):
        source = self.driver.get(net)
        return source is not None and source[0] is not None and self.kind(self.insts[source[0]]) != "source"

    def support(self, net):
        """Registers, tiles and ports that reach a net through logic."""
        def leaf(top):
            tag, _ = self.source_tag(top)
            return None if tag is None else frozenset([tag])

        return self.fold(net, self.supports, leaf, lambda inst, values: frozenset().union(*values))

    def table(self, net, order):
        """Truth table of a net over the sources in order, one bit a row."""
        key = (net, order)
        if key in self.tables:
            return self.tables[key]
        rows = 1 << len(order)
        mask = (1 << rows) - 1
        tag, polarity = self.source_tag(net)
        if tag is not None:
            if tag not in order:
                raise KeyError(tag)
            bit = order.index(tag)
            pattern = sum(1 << row for row in range(rows) if row >> bit & 1)
            value = pattern ^ (mask if polarity else 0)
        else:
            inst = self.insts[self.driver[net][0]]
            cell = self.cells[inst["master"]]
            values = {pin: self.table(n, order) for pin, n in inst["inputs"]}
            value = evaluate(cell["functions"][self.driver[net][1]], values, mask)
        self.tables[key] = value
        return value


def support_is_slot(support):
    slots, index, logic = support
    return len(slots) == 1 and not logic and not index


# net classes for the crossing counts

def classify(design):
    """Class of every net."""
    support = {}

    def tag(inst):
        name = inst["name"]
        found = SLOT.search(name)
        if found:
            return ("slot", int(found.group(1)))
        found = POSITION.search(name)
        if found:
            return ("index", int(found.group(1)), int(found.group(2)))
        found = OFFSET.search(name)
        if found:
            bit = int(found.group(1))
            return ("index", bit // OFFSET_BITS, bit % OFFSET_BITS)
        return None

    def leaf(net):
        # (slot registers up to 2, index tags, logic seen) of a register, port or undriven net
        if design.is_logic(net):
            return None
        source = design.driver.get(net)
        found = tag(design.insts[source[0]]) if source and source[0] is not None else None
        slots = frozenset([found[1]]) if found and found[0] == "slot" else frozenset()
        index = frozenset([found[1:]]) if found and found[0] == "index" else frozenset()
        return (slots, index, False)

    def combine(inst, values):
        slots, index, logic = set(), set(), False
        for s, i, l in values:
            slots |= s
            index |= i
            logic |= l
        if len(slots) > 2:
            slots = set(sorted(slots)[:2])
        return (frozenset(slots), frozenset(index), logic or design.kind(inst) not in ("buffer", "inverter"))

    def reach(net):
        return design.fold(net, support, leaf, combine)

    # the group selections: the fan-in of the beat pixel registers, through logic alone
    selection = set()
    stack = [net for inst in design.insts.values() if BEAT.search(inst["name"]) for _, net in inst["inputs"]]
    if not stack:
        sys.exit("no beat pixel register of a feeder found")
    while stack:
        net = stack.pop()
        if net in selection:
            continue
        selection.add(net)
        source = design.driver.get(net)
        if source and source[0] is not None and design.kind(design.insts[source[0]]) != "source":
            stack.extend(n for _, n in design.insts[source[0]]["inputs"])

    # kept gated selects and terms, and the logic that reads them, are selects
    terms = {net for net in design.driver if GATED.search(net) or TERM.search(net)}
    carries = {}
    for net in sorted(selection):
        design.fold(net, carries, lambda top: True if top in terms else None if design.is_logic(top) else False,
                    lambda inst, values: any(values))

    classes = {}
    for net in design.driver:
        if net not in selection:
            classes[net] = "read-slot bit" if support_is_slot(reach(net)) else "other"
            continue
        slots, index, logic = reach(net)
        levels = collections.defaultdict(set)
        for feeder, level in index:
            levels[feeder].add(level)
        widest = max((len(value) for value in levels.values()), default=0)
        if support_is_slot((slots, index, logic)):
            classes[net] = "read-slot bit"
        elif slots:
            classes[net] = "partial result"
        elif carries.get(net):
            classes[net] = "select"
        elif widest >= 2:
            classes[net] = "decoded enable"
        elif widest == 1:
            classes[net] = "select"
        else:
            classes[net] = "other"
    return classes


# structure of the group selections

def level_of(bit):
    """Level, node and pixel bit of a tree bit; level 0 holds the groups."""
    for level in range(INDEX_BITS + 1):
        base = 4 * (512 - (512 >> level)) if level else 0
        if base <= bit < base + 4 * (256 >> level):
            return level, (bit - base) // 4, (bit - base) % 4
    return None


def live(level, node):
    """True when the node covers an image group."""
    first, last = node << level, (node + 1) << level
    return first < IMAGE_FIRST + IMAGE_GROUPS and last > IMAGE_FIRST


def one_sided(level, node):
    return level > 0 and live(level - 1, 2 * node) != live(level - 1, 2 * node + 1)


def check_selection(design, split_option):
    problems = collections.defaultdict(list)

    def fail(rule, text):
        problems[rule].append(text)

    # registers by role
    index_tag, boundary_tag, slot_tag, beat = {}, {}, {}, {}
    position_term, slot_term, offset_register = {}, {}, {}
    for inst in design.insts.values():
        name = inst["name"]
        if "u_feeder." not in name and "u_row_assembler." not in name:
            continue
        if inst["type"] == "BLOCK" or design.kind(inst) != "source":
            continue
        tag = (name, "Q")
        found = BEAT.search(name)
        if found:
            beat[int(found.group(1)), int(found.group(2))] = inst
            continue
        found = SLOT.search(name)
        if found:
            slot_tag[tag] = int(found.group(1))
            continue
        found = POSITION.search(name)
        if found:
            index_tag[tag] = (int(found.group(1)), int(found.group(2)))
            continue
        found = OFFSET.search(name)
        if found:
            bit = int(found.group(1))
            index_tag[tag] = (bit // OFFSET_BITS, bit % OFFSET_BITS)
            offset_register[bit // OFFSET_BITS, bit % OFFSET_BITS] = inst
            continue
        found = BOUNDARY.search(name)
        if found:
            boundary_tag[tag] = int(found.group(1))
            continue
        found = POSITION_TERM.search(name)
        if found:
            position_term[tag] = (int(found.group(1)), int(found.group(2)))
            continue
        found = SLOT_TERM.search(name)
        if found:
            slot_term[tag] = int(found.group(1))
    feeders = sorted({k for k, _ in beat})
    if not feeders:
        sys.exit("FAIL selection check: no beat pixel register of a feeder found")
    if not slot_tag:
        sys.exit("FAIL selection check: no read-slot pixel register found")
    boundary_of = {k: tag for tag, k in boundary_tag.items()}

    # kept nets
    kept = {"tree": {}, "gated": {}, "gated_n": {}, "terms": {}}
    for net in design.nets():
        found = TREE.search(net)
        if found:
            kept["tree"][int(found.group(1)), int(found.group(2))] = net
            continue
        found = GATED.search(net)
        if found:
            kept[found.group(2)][int(found.group(1)), int(found.group(3))] = net
            continue
        found = TERM.search(net)
        if found:
            kept["terms"][int(found.group(1)), int(found.group(2))] = net

    # the split level from the width of the gated selects
    width = 1 + max((p for key in ("gated", "gated_n") for _, p in kept[key]), default=-1)
    derived = [split for split in range(1, INDEX_BITS)
               if split * -(-(IMAGE_FIRST + IMAGE_GROUPS) // (1 << split)) == width]
    if split_option is not None:
        split = split_option
        if width and derived != [split]:
            fail(2, f"the kept gated selects are {width} wide, which does not fit SPLIT {split}")
    elif len(derived) == 1:
        split = derived[0]
    else:
        sys.exit(f"FAIL selection check: SPLIT can't be derived from {width} kept gated selects; give --split")
    subtrees = -(-(IMAGE_FIRST + IMAGE_GROUPS) // (1 << split))
    term_registers = dict(position_term)
    # the slot registers only the subtrees that a row's first index reaches
    slot_width = (max(slot_term.values(), default=-1) + 1) // len(feeders) or subtrees
    for tag, bit in slot_term.items():
        term_registers[tag] = (bit // slot_width, bit % slot_width)

    def select_source(k, level, node):
        if level <= split:
            return ("gated", k, (node >> (split - level)) * split + level - 1)
        return ("shared", k, level - 1)

    names_by_root = {}
    for group in kept.values():
        for name in sorted(group.values()):
            names_by_root.setdefault(design.resolve(name)[0], name)

    def kept_name(net):
        return f" ({names_by_root[net]})" if names_by_root.get(net, net) != net else ""

    # roots of the kept gated selects and terms
    gated_root = {}
    for (k, p), net in kept["gated"].items():
        root, polarity = design.resolve(net)
        gated_root[root] = (k, p, polarity)
    term_roots = {design.resolve(net)[0] for net in kept["terms"].values()}
    carries = {}

    def carries_term(net):
        return design.fold(net, carries, lambda top: True if top in term_roots else None if design.is_logic(top) else False,
                           lambda inst, values: any(values))

    def carries_data(net):
        return any(tag in slot_tag for tag in design.support(net))

    def index_levels(net):
        return sorted({index_tag[tag] for tag in design.support(net) if tag in index_tag})

    # controls read beside data: a gated select, a shared index bit or something else
    reference = {}
    controls = {}

    def control(net):
        if net in controls:
            return controls[net]
        if net in gated_root:
            k, p, polarity = gated_root[net]
            result = ("gated", k, p, polarity)
        elif carries_term(net):
            result = ("term",)
        else:
            support = design.support(net)
            index = index_levels(net)
            feeders_read = {k for k, _ in index}
            if len(index) == 0 or len({bit for _, bit in index}) > 1 or len(feeders_read) > 1:
                result = ("other", index)
            else:
                k, bit = index[0]
                allowed = {tag for tag, value in index_tag.items() if value == (k, bit)} | {boundary_of.get(k)}
                if not support <= allowed:
                    result = ("other", index)
                else:
                    order = tuple(sorted(allowed - {None}))
                    table = design.table(net, order)
                    full = (1 << (1 << len(order))) - 1
                    first = reference.setdefault((k, bit), table)
                    if table == first:
                        result = ("shared", k, bit, 0)
                    elif table == full ^ first:
                        result = ("shared", k, bit, 1)
                    else:
                        result = ("other", index)
        controls[net] = result
        return result

    def describe(net, kind):
        if kind[0] == "term":
            return f"{net}{kept_name(net)}, which carries a subtree term"
        if kind[0] == "gated":
            return f"{net}{kept_name(net)}, the gated select of feeder {kind[1]} pin {kind[2]}"
        if kind[0] == "shared":
            return f"{net}{kept_name(net)}, index bit {kind[2]} of feeder {kind[1]}"
        levels = ", ".join(f"{k}:{bit}" for k, bit in kind[1])
        return f"{net}{kept_name(net)}, which reads index bits (feeder:bit) {levels or 'none'}"

    # tree nodes, from the slot registers up
    def key_of(k, level, number, bit):
        return (None if level == 0 else k, level, number, bit)

    def is_key(variable):
        return variable[0] is None or isinstance(variable[0], int)

    def span(k, level, number, bit):
        """Partial results and selects that a gate of a node may read: its children, and below a
        child with a zero child, that child's own span."""
        keys, sources = set(), {select_source(k, level, number)}
        for child in (2 * number, 2 * number + 1):
            if live(level - 1, child):
                keys.add(key_of(k, level - 1, child, bit))
                if level > 1 and one_sided(level - 1, child):
                    more_keys, more_sources = span(k, level - 1, child, bit)
                    keys |= more_keys
                    sources |= more_sources
        return keys, sources

    def walk(k, level, number, bit, read):
        """Children read by a node gate, the selects it needs and the nodes it folds, or None."""
        frontier, wanted, folds = set(), {select_source(k, level, number)}, []
        for child in (2 * number, 2 * number + 1):
            if not live(level - 1, child):
                continue
            key = key_of(k, level - 1, child, bit)
            if key in read:
                frontier.add(key)
            elif level > 1 and one_sided(level - 1, child):
                below = walk(k, level - 1, child, bit, read)
                if below is None:
                    return None
                frontier |= below[0]
                wanted |= below[1]
                folds += [(level - 1, child)] + below[2]
            else:
                return None
        return frontier, wanted, folds

    def expected(k, level, number, bit, pattern, mask, choice):
        """The node's value over the variables of pattern, None where one is missing."""
        key = key_of(k, level, number, bit)
        if key in pattern:
            return pattern[key]
        if not live(level, number):
            return 0
        source = select_source(k, level, number)
        if level == 0 or source not in pattern:
            return None
        high = expected(k, level - 1, 2 * number + 1, bit, pattern, mask, choice)
        low = expected(k, level - 1, 2 * number, bit, pattern, mask, choice)
        if high is None or low is None:
            return None
        sense = pattern[source] ^ (mask if source[0] == "shared" and choice.get(level - 1) else 0)
        return (sense & high) | ((mask ^ sense) & low)

    def senses(k, wanted):
        choices = [{}]
        for index_bit in sorted({source[2] for source in wanted if source[0] == "shared"}):
            options = [orient[k, index_bit]] if (k, index_bit) in orient else [0, 1]
            choices = [{**choice, index_bit: sense} for choice in choices for sense in options]
        return choices

    def patterns(variables):
        rows = 1 << len(variables)
        pattern = {v: sum(1 << row for row in range(rows) if row >> i & 1) for i, v in enumerate(variables)}
        return pattern, (1 << rows) - 1

    def lift(variables, table, into):
        places = [into.index(v) for v in variables]
        result = 0
        for row in range(1 << len(into)):
            sub = sum((row >> place & 1) << j for j, place in enumerate(places))
            result |= (table >> sub & 1) << row
        return result

    def restrict(variables, table, fixed):
        """Table over the variables not in fixed, with those in fixed set to their values."""
        free = [v for v in variables if v not in fixed]
        result = 0
        for row in range(1 << len(free)):
            full = sum((row >> free.index(v) & 1 if v in free else fixed[v]) << i for i, v in enumerate(variables))
            result |= (table >> full & 1) << row
        return free, result

    orient = {}
    values = {}
    example = {}
    found_nodes = collections.defaultdict(set)
    folded = collections.defaultdict(set)
    node_gates = collections.Counter()
    part_gates = collections.Counter()
    merged_gates = collections.Counter()
    beat_roots = collections.Counter()
    reported = set()

    def report(rule, inst, text):
        if inst["name"] not in reported:
            reported.add(inst["name"])
            fail(rule, f"{inst['name']} ({inst['master']}) {text}")

    def source_pin(inst, net):
        return next(pin for pin, n in inst["outputs"] if n == net)

    def value(net):
        """A data net as (variables, truth table): a node or slot bit is one variable, a partial
        product of a node is a table over the children, selects and beat controls it reads."""
        if net not in values:
            values[net] = None
            values[net] = compute(net)
        return values[net]

    def compute(net):
        tag, polarity = design.source_tag(net)
        if tag is not None:
            bit = slot_tag[tag]
            # the slot holds its pixels inverted
            return ((None, 0, bit // 4 + IMAGE_FIRST, bit % 4),), 0b10 if polarity else 0b01
        inst = design.insts[design.driver[net][0]]
        if design.kind(inst) != "gate":
            return None
        inputs = []
        for pin, input_net in inst["inputs"]:
            root, polarity = design.resolve(input_net)
            if carries_data(root):
                found = value(root)
                if found is None:
                    return None
                inputs.append((pin, found, polarity))
                continue
            kind = control(root)
            if kind[0] in ("gated", "shared"):
                inputs.append((pin, (((kind[0], kind[1], kind[2]),), None), polarity ^ kind[3]))
                example.setdefault((kind[0], kind[1], kind[2]), root)
            elif kind[0] == "other" and not kind[1]:
                inputs.append((pin, ((("control", root),), None), polarity))
            else:
                report(4, inst, f"reads slot data or a partial result beside {describe(root, kind)}")
                return None
        variables = sorted({v for _, found, _ in inputs for v in found[0]}, key=str)
        if len(variables) > WIDEST:
            report(1, inst, f"reads {len(variables)} partial results, selects and controls, too many for one node")
            return None
        pattern, mask = patterns(variables)
        pins = {}
        for pin, found, polarity in inputs:
            table = pattern[found[0][0]] if found[1] is None else lift(found[0], found[1], variables)
            pins[pin] = table ^ (mask if polarity else 0)
        table = evaluate(design.cells[inst["master"]]["functions"][source_pin(inst, net)], pins, mask)
        return judge(inst, tuple(variables), table, pattern, mask)

    def judge(inst, variables, table, pattern, mask):
        data = [v for v in variables if is_key(v)]
        selects = [v for v in variables if v[0] in ("gated", "shared")]
        others = [v for v in variables if v[0] == "control"]
        feeders_read = {v[1] for v in selects} | {v[0] for v in data if v[0] is not None}
        bits = {v[3] for v in data}
        if len(feeders_read) != 1 or len(bits) != 1:
            report(4, inst, f"reads partial results or selects of feeders {sorted(feeders_read)} and pixel bits {sorted(bits)}")
            return None
        k, bit = feeders_read.pop(), bits.pop()
        levels = {source[2] % split + 1 if source[0] == "gated" else source[2] + 1 for source in selects}
        if others or not selects:
            # beside a control that is not a select, only the beat gate's cone at the root
            top, node = INDEX_BITS, 0
            if not others:
                report(1, inst, "reads partial results without a select")
                return None
        else:
            top = max(levels)
            nodes = {v[2] >> (top - v[1]) for v in data if v[1] < top}
            if len(nodes) != 1 or any(v[1] >= top for v in data):
                report(1, inst, f"reads partial results {sorted(v[1:] for v in data)} (level, node, bit) "
                       f"that are not beneath one node at level {top}")
                return None
            node = nodes.pop()
        keys, sources = span(k, top, node, bit)
        if others:
            keys.add(key_of(k, INDEX_BITS, 0, bit))
        if not set(data) <= keys:
            text = "; ".join(describe(v[1], ("other", [])) for v in others)
            report(4 if others else 1, inst, f"reads partial results {sorted(v[1:] for v in data)} (level, node, bit) "
                   + (f"beside {text}, which is not the beat gate at the root" if others else
                      f"that are not the children of node {top}.{node} of feeder {k}"))
            return None
        for source in selects:
            if source in sources:
                continue
            level = source[2] % split + 1 if source[0] == "gated" else source[2] + 1
            needed = sorted(s for s in sources if (s[2] % split + 1 if s[0] == "gated" else s[2] + 1) == level)
            needed_text = " or ".join(f"the gated select of pin {s[2]}" if s[0] == "gated" else f"index bit {s[2]}"
                                      for s in needed) or "no select of that level"
            got = describe(example[source], control(example[source]))
            report(2 if level <= split else 1, inst, f"(node {top}.{node} bit {bit} of feeder {k}) reads {got}, "
                   f"where it needs {needed_text}")
            return None
        if others:
            return variables, table

        # a whole node: its children, through folded nodes with a zero child, and its selects
        shape = walk(k, top, node, bit, set(data))
        if shape is None or shape[0] != set(data) or not set(selects) <= shape[1]:
            part_gates[k] += 1
            return variables, table
        for choice in senses(k, shape[1]):
            want = expected(k, top, node, bit, pattern, mask, choice)
            if want is not None and table in (want, mask ^ want):
                for index_bit, sense in choice.items():
                    orient[k, index_bit] = sense
                found_nodes[k].add((top, node, bit))
                folded[k].update((level, number, bit) for level, number in shape[2])
                node_gates[k] += 1
                merged_gates[k] += bool(shape[2])
                return ((k, top, node, bit),), 0b10 if table == want else 0b01
        if set(selects) == shape[1]:
            report(1, inst, f"reads the children and selects of node {top}.{node} bit {bit} of feeder {k} "
                   "but does not choose between them as the index does")
            return None
        part_gates[k] += 1
        return variables, table

    # the beat registers: the root, or its children in the beat gate's cone
    cone = set()
    stack = [net for inst in beat.values() for pin, net in inst["inputs"] if pin == "D"]
    if not stack:
        sys.exit("FAIL selection check: the beat pixel registers have no D pin")
    while stack:
        net = stack.pop()
        if net not in cone:
            cone.add(net)
            if design.is_logic(net):
                stack.extend(n for _, n in design.insts[design.driver[net][0]]["inputs"])
    for net in sorted(cone):
        if design.is_logic(net) and design.kind(design.insts[design.driver[net][0]]) == "gate" and carries_data(net):
            value(net)
    for (k, bit), inst in sorted(beat.items()):
        d = next(net for pin, net in inst["inputs"] if pin == "D")
        root, polarity = design.resolve(d)
        if not carries_data(root):
            fail(4, f"{inst['name']} reads no slot data")
            continue
        found = value(root)
        if found is None:
            continue
        variables = list(found[0])
        data = {v for v in variables if is_key(v)}
        selects = {v for v in variables if v[0] in ("gated", "shared")}
        others = [v for v in variables if v[0] == "control"]
        root_key = key_of(k, INDEX_BITS, 0, bit)
        if data == {root_key}:
            shape = (data, set(), [])
        else:
            shape = walk(k, INDEX_BITS, 0, bit, data)
        if shape is None or shape[0] != data or not selects <= shape[1]:
            fail(4, f"{inst['name']} is loaded from partial results {sorted(v[1:] for v in data)} (level, node, bit), "
                 "not from the root of its tree")
            continue
        pattern, mask = patterns(variables)
        whole = None
        for choice in senses(k, shape[1]):
            value_root = pattern[root_key] if data == {root_key} else expected(k, INDEX_BITS, 0, bit, pattern, mask, choice)
            if value_root is None:
                continue
            passed, blocked = False, True
            for row in range(1 << len(others)):
                fixed = {v: row >> i & 1 for i, v in enumerate(others)}
                free, part = restrict(variables, found[1], fixed)
                _, want = restrict(variables, value_root, fixed)
                free_mask = (1 << (1 << len(free))) - 1
                if part in (want, free_mask ^ want):
                    passed = True
                elif part not in (0, free_mask):
                    blocked = False
                    break
            if passed and blocked:
                whole = choice
                break
        if whole is None:
            fail(4, f"{inst['name']} is not loaded with the root's choice gated by the beat's controls")
            continue
        for index_bit, sense in whole.items():
            orient[k, index_bit] = sense
        if data != {root_key}:
            found_nodes[k].add((INDEX_BITS, 0, bit))
            folded[k].update((level, number, bit) for level, number in shape[2])
            beat_roots[k] += 1

    # nodes not found
    for k in feeders:
        live_nodes = {(level, number, bit) for level in range(1, INDEX_BITS + 1) for number in range(256 >> level)
                      for bit in range(4) if live(level, number)}
        missing = sorted(live_nodes - found_nodes[k] - folded[k])
        if missing:
            fail(1, f"feeder {k}: {len(missing)} of {len(live_nodes)} nodes are not found, "
                 f"for example (level, node, bit) {missing[:4]}")

    # gated selects
    for k in feeders:
        for s in range(subtrees):
            term = kept["terms"].get((k, s))
            for level in range(1, split + 1):
                p = s * split + level - 1
                gated, gated_n = kept["gated"].get((k, p)), kept["gated_n"].get((k, p))
                if gated is None or gated_n is None:
                    fail(2, f"feeder {k}: no kept gated select pair for subtree {s} level {level} (pin {p})")
                    continue
                root, polarity = design.resolve(gated)
                root_n, polarity_n = design.resolve(gated_n)
                if root_n != root or polarity_n == polarity:
                    fail(2, f"{gated_n} is not the inverse of {gated}: it comes from {root_n}"
                         f"{kept_name(root_n)}, which reads {describe_support(design, root_n)}")
                if term is None:
                    continue
                source = design.driver.get(root)
                inst = design.insts[source[0]] if source and source[0] is not None else None
                term_root, term_polarity = design.resolve(term)
                if inst is None or design.kind(inst) != "gate":
                    fail(2, f"{gated} is not driven by a gate")
                    continue
                pins = [(pin, *design.resolve(net)) for pin, net in inst["inputs"]]
                term_pins = [(pin, inverted) for pin, net, inverted in pins if net == term_root]
                allowed = {tag for tag, value in index_tag.items() if value == (k, level - 1)} | {boundary_of.get(k)}
                stray = [net for pin, net, _ in pins if net != term_root and not design.support(net) <= allowed]
                if not term_pins or stray:
                    fail(2, f"{gated} is not its index bit {level - 1} ANDed with {term}: its gate {inst['name']} reads "
                         + ", ".join(f"{net}{kept_name(net)}" for _, net, _ in pins))
                    continue
                order = tuple(sorted({tag for _, net, _ in pins for tag in design.support(net)}, key=str))
                if len(order) > 20:
                    fail(2, f"{gated} reads {len(order)} registers, too many to evaluate")
                    continue
                mask = (1 << (1 << len(order))) - 1
                values = {pin: design.table(net, order) ^ (mask if inverted else 0) for pin, net, inverted in pins}
                gate_value = evaluate(design.cells[inst["master"]]["functions"][source_pin(inst, root)], values, mask)
                term_value = values[term_pins[0][0]] ^ (mask if term_pins[0][1] ^ term_polarity else 0)
                if (gate_value ^ (mask if polarity else 0)) & (mask ^ term_value):
                    fail(2, f"{gated} is not low while {term} is low")

    # terms
    for k in feeders:
        for s in range(subtrees):
            if (k, s) not in kept["terms"]:
                fail(3, f"feeder {k}: no kept term for subtree {s}")
    term_forms = collections.defaultdict(collections.Counter)
    offset_sources = {}
    for k in feeders:
        offset_sources[k] = set()
        for bit in range(split, OFFSET_BITS):
            inst = offset_register.get((k, bit))
            if inst is not None:
                offset_sources[k] |= design.support(next(net for pin, net in inst["inputs"] if pin == "D"))
    for (k, s), net in sorted(kept["terms"].items()):
        support = design.support(design.resolve(net)[0])
        index = {tag for tag, (kk, bit) in index_tag.items() if kk == k and bit >= split}
        registers = {tag for tag, (kk, _) in term_registers.items() if kk == k}
        own_boundary = {boundary_of.get(k)}
        if support & index and support <= index | own_boundary:
            term_forms[k]["from the index"] += 1
        elif support & registers and support <= registers | own_boundary:
            term_forms[k]["registered"] += 1
        else:
            fail(3, f"{net} reads {describe_support(design, design.resolve(net)[0])}")
    for tag, (k, s) in sorted(term_registers.items()):
        inst = design.insts[tag[0]]
        d = next((net for pin, net in inst["inputs"] if pin == "D"), None)
        if d is None:
            fail(3, f"{inst['name']} has no D pin")
            continue
        support = design.support(d)
        if SLOT_TERM.search(tag[0]):
            if not support <= offset_sources.get(k, set()):
                fail(3, f"{inst['name']} is loaded from {describe_support(design, d)}, "
                     f"not from the sources of offset bits {split} to {OFFSET_BITS - 1} of feeder {k}")
        else:
            allowed = {t for t, (kk, _) in index_tag.items() if kk == k} | {boundary_of.get(k)}
            if not support or not support <= allowed:
                fail(3, f"{inst['name']} is loaded from {describe_support(design, d)}, not from the index of feeder {k}")

    # kept nets without loads
    for nets in kept.values():
        for net in sorted(nets.values()):
            if net not in design.driver:
                fail(5, f"{net} has no driver")
                continue
            stack, real = [net], 0
            seen = set()
            while stack and not real:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for name, _ in design.loads.get(current, []):
                    if name is None:
                        real += 1
                        continue
                    inst = design.insts[name]
                    if design.kind(inst) == "buffer":
                        stack.extend(n for _, n in inst["outputs"])
                    else:
                        real += 1
            if not real:
                fail(5, f"{net} has no load")

    # report
    lines = [f"SPLIT {split} ({'given' if split_option is not None else 'from the kept gated selects'}), "
             f"{subtrees} subtrees hold image groups"]
    lines.append(f"{'feeder':>6} {'nodes':>9} {'folded':>6} {'node gates':>10} {'merged':>6} {'partial':>7} "
                 f"{'in beat':>7} {'gated':>5} {'terms':>5}  term source")
    expected_nodes = sum(4 for level in range(1, INDEX_BITS + 1) for number in range(256 >> level) if live(level, number))
    for k in feeders:
        gated = sum(1 for (kk, _), net in kept["gated"].items() if kk == k and net in design.driver)
        terms = sum(1 for (kk, _), net in kept["terms"].items() if kk == k and net in design.driver)
        form = ", ".join(f"{name} {count}" for name, count in sorted(term_forms[k].items())) or "none"
        lines.append(f"{k:>6} {len(found_nodes[k] | folded[k]):>4}/{expected_nodes:<4} {len(folded[k]):>6} "
                     f"{node_gates[k]:>10} {merged_gates[k]:>6} {part_gates[k]:>7} {beat_roots[k]:>7} "
                     f"{gated:>5} {terms:>5}  {form}")
    lines.append("nodes: node bits found, of those that hold image groups; folded: nodes with a zero child folded "
                 "into their parent's gate; merged: node gates that fold; partial: gates of a node built from several; "
                 "in beat: roots built in the beat gate's cone; gated: kept gated selects; terms: kept terms")
    kept_missing = sum(1 for k in feeders for level in range(1, INDEX_BITS + 1) for number in range(256 >> level)
                       for bit in range(4) if live(level, number)
                       and (k, 4 * (512 - (512 >> level) + number) + bit) not in kept["tree"])
    lines.append(f"kept tree nets of live nodes not in the netlist (folded or renamed): {kept_missing}")
    return lines, problems


def describe_support(design, net):
    tags = sorted(design.support(net), key=str)
    names = [tag[1] if tag[0] in ("port", "undriven") else tag[0] for tag in tags]
    shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
    return shown or "no register"


# crossing counts

def read_guides(path):
    """Horizontal guide boxes of each net."""
    boxes = collections.defaultdict(list)
    net = None
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0].replace("\\", "")
            elif fields == ["("] or fields == [")"]:
                continue
            elif len(fields) == 5 and net is not None:
                boxes[net].append((*map(int, fields[:4]), fields[4]))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not boxes:
        sys.exit(f"{path}: no guide boxes")
    return boxes


def spine(def_path, tile_master):
    with open(def_path) as design:
        text = design.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    ys = sorted({int(y) for y in re.findall(
        r"- \S+ " + tile_master + r" .*?\+ (?:PLACED|FIRM|FIXED) \( \d+ (\d+) \)", text)})
    if len(ys) != 2:
        sys.exit(f"{def_path}: expected two rows of tiles, found rows at {ys}")
    return dbu, ys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--nets", required=True, help="connectivity written by flow/scripts/net_dump.tcl")
    parser.add_argument("--netlist-check", action="store_true")
    parser.add_argument("--liberty", action="append", default=[], help="liberty file for cell functions, repeated")
    parser.add_argument("--split", type=int, help="tree level of the cut, derived from the kept gated selects if left out")
    parser.add_argument("--label", default="", help="name of the netlist in the report")
    parser.add_argument("--guide")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tile-lef")
    parser.add_argument("--tile-master", default="thin_tile")
    parser.add_argument("--step", type=float, default=5.0, help="columns are listed every STEP microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    if args.netlist_check:
        if not args.liberty:
            sys.exit("FAIL selection check: --liberty is needed for the cell functions")
        design = Design(args.nets, read_liberty(args.liberty))
        lines, problems = check_selection(design, args.split)
        if args.label:
            lines.insert(0, f"selection check of {args.label}")
        shown, listed = list(lines), list(lines)
        for rule in sorted(problems):
            heading = f"rule {rule}: {len(problems[rule])} findings"
            shown += [heading] + [f"  {text}" for text in problems[rule][:EXAMPLES]]
            listed += [heading] + [f"  {text}" for text in problems[rule]]
        if problems:
            verdict = (f"FAIL selection check: {sum(len(p) for p in problems.values())} findings under rules "
                       + ", ".join(str(rule) for rule in sorted(problems)))
            shown.append(f"all findings in {args.out}")
        else:
            verdict = ("PASS selection check: every node reads its children and its own level's select pair, "
                       "gated below the split, every term reads its own sources and every kept net has a load")
        with open(args.out, "w") as out:
            out.write("\n".join(listed + [verdict]) + "\n")
        print("\n".join(shown + [verdict]))
        sys.exit(1 if problems else 0)

    design = Design(args.nets)
    classes = classify(design)
    counts = collections.Counter(classes.values())
    lines = ["nets by class: " + ", ".join(f"{name} {counts[name]}" for name in CLASSES)]
    if not (args.guide and args.def_file and args.tile_lef):
        sys.exit("--guide, --def and --tile-lef are needed for crossing counts")
    dbu, (south, north) = spine(args.def_file, args.tile_master)
    with open(args.tile_lef) as lef:
        height = round(float(re.search(r"SIZE [\d.]+ BY ([\d.]+)", lef.read()).group(1)) * dbu)
    y_low, y_high = south + height, north
    guides = read_guides(args.guide)
    gcell = min(x1 - x0 for boxes in guides.values() for x0, y0, x1, y1, layer in boxes)

    crossings = collections.defaultdict(collections.Counter)
    for net, boxes in guides.items():
        name = classes.get(net, "other")
        for x0, y0, x1, y1, layer in boxes:
            if layer in HORIZONTAL and y1 - y0 == gcell and x1 - x0 > gcell and y0 >= y_low and y1 <= y_high:
                for column in range(x0 // gcell, x1 // gcell - 1):
                    crossings[column][name] += 1
    columns = sorted(crossings)
    totals = {column: sum(crossings[column].values()) for column in columns}
    peak = max(columns, key=lambda column: totals[column])
    lines.append(f"spine from y {y_low / dbu:.2f} to {y_high / dbu:.2f} um, gcell {gcell / dbu:.2f} um; "
                 "horizontal guide wires (M2, M4, M6) across the east edge of each gcell column")
    header = f"{'x (um)':>8} {'total':>6} " + " ".join(f"{name:>15}" for name in CLASSES)
    lines.append(header)
    step = max(1, round(args.step * dbu / gcell))
    shown = set(columns[::step]) | {peak}
    for column in columns:
        if column in shown:
            x = (column + 1) * gcell / dbu
            lines.append(f"{x:8.2f} {totals[column]:6d} " + " ".join(f"{crossings[column][name]:15d}" for name in CLASSES)
                         + ("   peak" if column == peak else ""))
    share = {name: crossings[peak][name] / totals[peak] for name in CLASSES}
    lines.append(f"peak {totals[peak]} at x = {(peak + 1) * gcell / dbu:.2f} um: "
                 + ", ".join(f"{name} {100 * share[name]:.0f}%" for name in CLASSES))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
