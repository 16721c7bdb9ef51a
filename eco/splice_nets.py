#!/usr/bin/env python3
"""Replace the entries of the changed nets in a DEF's NETS section with those of a routed DEF."""
import argparse
import sys


def net_entries(lines, path):
    """Entries of the NETS section by net name, as (first line, last line + 1)."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"splice_nets: {path} has no NETS section")
    entries = {}
    name = None
    for i in range(start + 1, end):
        words = lines[i].split()
        if words[:1] == ["-"]:
            if name is not None:
                sys.exit(f"splice_nets: {path} line {i + 1}: net {name} has no closing ';'")
            name, first = words[1], i
        elif name is None:
            sys.exit(f"splice_nets: {path} line {i + 1}: text outside a net")
        if lines[i].rstrip().endswith(";"):
            if name in entries:
                sys.exit(f"splice_nets: {path}: net {name} appears twice")
            entries[name] = (first, i + 1)
            name = None
    if name is not None:
        sys.exit(f"splice_nets: {path}: net {name} has no closing ';'")
    return start, end, entries


def routed_wiring(lines, entry):
    return any(line.split()[:2] == ["+", "ROUTED"] for line in lines[slice(*entry)])


def header(text):
    """A net's pins and properties, without its wiring."""
    words = []
    for line in text:
        if line.split()[:2] == ["+", "ROUTED"]:
            break
        words.extend(line.split())
    return " ".join(words).rstrip(" ;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the edit, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed them")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        changed = [line.strip() for line in file if line.strip()]
    if not changed:
        sys.exit(f"splice_nets: {args.nets} lists no net")
    with open(args.patched) as file:
        patched = file.readlines()
    with open(args.routed) as file:
        routed = file.readlines()
    _, _, patched_entries = net_entries(patched, args.patched)
    _, _, routed_entries = net_entries(routed, args.routed)

    # the scratch session wires only the changed nets as regular nets
    wired = sorted(name for name in set(routed_entries) - set(changed) if routed_wiring(routed, routed_entries[name]))
    if wired:
        sys.exit(f"splice_nets: the routed DEF has regular wiring on nets that did not change: {' '.join(wired[:10])}")
    replacements = {}
    for name in changed:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"splice_nets: net {name} is missing from {args.patched if name not in patched_entries else args.routed}")
        first, last = routed_entries[name]
        text = routed[first:last]
        old_first, old_last = patched_entries[name]
        if header(text) != header(patched[old_first:old_last]):
            sys.exit(f"splice_nets: net {name} has other pins or properties in {args.routed} than in {args.patched}")
        replacements[old_first] = (old_last, text)

    out = []
    i = 0
    while i < len(patched):
        if i in replacements:
            last, text = replacements[i]
            out.extend(text)
            i = last
        else:
            out.append(patched[i])
            i += 1
    with open(args.out, "w") as file:
        file.writelines(out)
    unrouted = [name for name in changed if not routed_wiring(routed, routed_entries[name])]
    print(f"splice_nets: {len(changed)} nets spliced into {args.out}"
          + (f", {len(unrouted)} without wiring (single pin): {' '.join(unrouted)}" if unrouted else ""))


if __name__ == "__main__":
    main()
