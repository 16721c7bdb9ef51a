#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

SLOT_TERMS = """\
  for (genvar k = 0; k < TILES; k++) begin : g_read_terms
    subtree_terms #(
      .SPLIT    (SPLIT),
      .SUBTREES (SUBTREES)
    ) u_read_terms (
      .index ({1'b0, read_offset[k]}),
      .terms (read_terms[k])
    );
  end
"""

POSITION_TERMS = """\
  logic [SUBTREES-1:0] index_terms;

  subtree_terms #(
    .SPLIT    (SPLIT),
    .SUBTREES (SUBTREES)
  ) u_index_terms (
    .index (position),
    .terms (index_terms)
  );

  assign terms = boundary ? read_terms : index_terms;
"""

FRAME_TERMS = """\
  // subtree terms of each feeder's first index, copied with the offset
  for (genvar k = 0; k < TILES; k++) begin : g_terms
    subtree_terms #(
      .SPLIT    (SPLIT),
      .SUBTREES (%s)
    ) u_terms (
      .index ({1'b0, frame_offset[k]}),
      .terms (frame_terms[k])
    );
  end

"""

NEXT_TERMS = """\
  subtree_terms #(
    .SPLIT    (SPLIT),
    .SUBTREES (SUBTREES)
  ) u_terms (
    .index (next_select),
    .terms (next_terms)
  );

"""

READ_TERMS = """\
  for (genvar k = 0; k < TILES; k++) begin : g_read_terms
    assign read_terms[k] = {{(SUBTREES - REACHED){1'b0}}, ~terms_n[k]};
  end
"""

# the feeder's side of the copy, the same in release 1.4
FEEDER_ASSUMED = ("rtl/top/strip_feeder.sv", [
    ("  assign terms = boundary ? read_terms : position_terms;\n", POSITION_TERMS),
    ("    position_terms <= next_terms;\n", ""),
    (NEXT_TERMS, ""),
])

GATED_NODE = "(tree[LOW + 4 +: 4] & {4{gated[PIN]}}) | (tree[LOW +: 4] & {4{gated_n[PIN]}});"
TERM = "    assign terms[s] = index[7:SPLIT] == (8 - SPLIT)'(s);\n"


# copy: [(source, [(original, replacement)])], each original found exactly once
def copies(subtree):
    return {
        # the term registers' invariant in place of the registers, which are removed with the
        # terms they load
        "assumed": [
            ("rtl/top/row_assembler.sv", [
                (READ_TERMS, SLOT_TERMS),
                ("    terms_n <= ~frame_terms;\n", ""),
                (FRAME_TERMS % "REACHED", ""),
            ]),
            FEEDER_ASSUMED,
        ],
        # the same for release 1.4, whose slot registers a term for every subtree
        "assumed-1.4": [
            ("rtl/top/row_assembler.sv", [
                ("  assign read_terms = ~terms_n;\n", SLOT_TERMS),
                ("    terms_n <= ~frame_terms;\n", ""),
                (FRAME_TERMS % "SUBTREES", ""),
            ]),
            FEEDER_ASSUMED,
        ],
        # the slot's term register loads on every clock, not with the row copy
        "slot-clocked": [
            ("rtl/top/row_assembler.sv", [
                ("    terms_n <= ~frame_terms;\n  end\n",
                 "  end\n\n  always_ff @(posedge clk) terms_n <= ~frame_terms;\n"),
            ]),
        ],
        # the feeder registers the terms of the index it reads now
        "current": [
            ("rtl/top/strip_feeder.sv", [
                ("    .index (next_select),\n", "    .index (select),\n"),
            ]),
        ],
        # the gated level 1 node over groups 2 and 3 takes them the other way round
        "swapped": [
            ("rtl/top/group_select.sv", [
                (GATED_NODE,
                 "(tree[LOW + (l == 1 && n == 1 ? 0 : 4) +: 4] & {4{gated[PIN]}})"
                 " | (tree[LOW + (l == 1 && n == 1 ? 4 : 0) +: 4] & {4{gated_n[PIN]}});"),
            ]),
        ],
        # survivor of the top's mutant draw, which no bench run of feeder 4 reads: bit 0 of the
        # lower arm of tree[1056], the level 1 node over groups 16 and 17, inverted
        "survivor": [
            ("rtl/top/group_select.sv", [
                (GATED_NODE,
                 "(tree[LOW + 4 +: 4] & {4{gated[PIN]}})"
                 " | ((tree[LOW +: 4] ^ 4'(l == 1 && n == 8)) & {4{gated_n[PIN]}});"),
            ]),
        ],
        # one subtree's term true for the next subtree's indices instead of its own
        "next-term": [
            ("rtl/top/subtree_terms.sv", [
                (TERM, "    assign terms[s] = index[7:SPLIT] == (8 - SPLIT)'(s + (s == %d));\n" % subtree),
            ]),
        ],
        # one subtree's term held at 1
        "held-term": [
            ("rtl/top/subtree_terms.sv", [
                (TERM, "    assign terms[s] = s == %d || index[7:SPLIT] == (8 - SPLIT)'(s);\n" % subtree),
            ]),
        ],
    }


def copy(changes_by_source, name, root, folder):
    for source, changes in changes_by_source:
        with open(os.path.join(root, source)) as handle:
            text = handle.read()
        for original, replacement in changes:
            if text.count(original) != 1:
                sys.exit("%s: %r found %d times in %s" % (name, original, text.count(original), source))
            text = text.replace(original, replacement)
            if original in text:
                sys.exit("%s: %r left in %s" % (name, original, source))

        path = os.path.join(folder, os.path.basename(source))
        with open(path, "w") as handle:
            handle.write("// generated by tests/formal/rtl_copies.py from %s, copy %s\n" % (source, name))
            handle.write(text)
        print(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--subtree", type=int, default=5)
    parser.add_argument("--root", default=ROOT, help="folder holding the rtl to copy")
    parser.add_argument("name")
    arguments = parser.parse_args()
    table = copies(arguments.subtree)
    if arguments.name not in table:
        sys.exit("rtl_copies: no copy %s, choose from %s" % (arguments.name, ", ".join(sorted(table))))
    os.makedirs(arguments.out, exist_ok=True)
    copy(table[arguments.name], arguments.name, arguments.root, arguments.out)


if __name__ == "__main__":
    main()
