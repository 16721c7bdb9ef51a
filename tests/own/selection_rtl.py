#!/usr/bin/env python3
"""Edit a copy of the top's RTL into a bad input of the selection check.

  unkept            the tree, gated selects and terms lose their keep attributes
  shared-complement the complement pins of the gated selects take the inverted index bits
  spare-term        each feeder gets one more kept term that nothing reads
"""

import pathlib
import sys

EDITS = {
    "unkept": {
        "group_select.sv": [("  (* keep *) logic", "  logic")],
    },
    "shared-complement": {
        "group_select.sv": [(
            "  assign gated_n = ~gated;\n",
            "  for (genvar s = 0; s < SUBTREES; s++) begin : g_complement\n"
            "    assign gated_n[s * SPLIT +: SPLIT] = ~select[SPLIT-1:0];\n"
            "  end\n")],
    },
    "spare-term": {
        "strip_feeder.sv": [
            ("  (* keep *) logic [SUBTREES-1:0] terms;", "  (* keep *) logic [SUBTREES:0] terms;"),
            ("  assign terms = boundary ? read_terms : position_terms;",
             "  assign terms = {boundary ? read_terms[0] : position_terms[SUBTREES-1], "
             "boundary ? read_terms : position_terms};"),
            ("    .terms       (terms),", "    .terms       (terms[SUBTREES-1:0]),"),
        ],
    },
}

mode, folder = sys.argv[1], pathlib.Path(sys.argv[2])
if mode not in EDITS:
    sys.exit(f"unknown edit {mode}, one of {', '.join(EDITS)}")
for name, edits in EDITS[mode].items():
    path = folder / "top" / name
    text = path.read_text()
    for old, new in edits:
        if old not in text:
            sys.exit(f"{path}: {old.strip()!r} not found")
        text = text.replace(old, new)
    path.write_text(text)
    print(f"{path}: {len(edits)} edits")
