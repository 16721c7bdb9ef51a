#!/usr/bin/env python3
"""Wires and vias of two DEF files of one design compared layer by layer, net by net."""
import argparse
import collections
import re
import sys


def lef_layers(path):
    """Layer names in the technology's order, and the layers of each via."""
    layers = []
    vias = {}
    via = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["LAYER"] and via is None and len(words) == 2:
                layers.append(words[1])
            elif words[:1] == ["VIA"] and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[:1] == ["LAYER"]:
                vias[via].append(words[1].rstrip(";"))
            elif via is not None and words[:2] == ["END", via]:
                via = None
    return layers, vias


def def_vias(lines, vias):
    """Vias of the DEF's VIAS section: their LAYERS or RECT layers."""
    inside = False
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["VIAS"]:
            inside = True
        elif words[:2] == ["END", "VIAS"]:
            break
        elif inside and words[:1] == ["-"]:
            name = words[1]
            vias[name] = []
        if inside and name is not None:
            if "+ LAYERS" in line:
                at = words.index("LAYERS")
                vias[name].extend(words[at + 1:at + 4])
            for match in re.finditer(r"\+ RECT (\S+)", line):
                vias[name].append(match.group(1))
            if line.rstrip().endswith(";"):
                name = None


def statements(lines, section, path):
    """(net, statement words) of each wire, via or patch in a section."""
    inside = False
    net = None
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == [section]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", section]:
            break
        if words[:1] == ["-"]:
            net = words[1]
            current = None
            words = words[2:]
        for word in words:
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                if current:
                    yield net, current
                current = []
            elif word == "+" and current is not None:
                current.append(word)
            elif word == ";":
                if current:
                    yield net, current
                current = None
            elif current is not None:
                current.append(word)
    if inside is False:
        sys.exit(f"changed_layers: {path} has no {section} section")


def shapes(path, layers, vias):
    """Counts of each net's statements by layer."""
    with open(path) as file:
        lines = [line for line in file if not line.startswith("#")]
    vias = dict(vias)
    def_vias(lines, vias)
    counts = collections.defaultdict(collections.Counter)
    for section in ("SPECIALNETS", "NETS"):
        for net, words in statements(lines, section, path):
            # options after the wiring, such as + USE, end it
            ends = [i for i, word in enumerate(words) if word == "+" and words[i + 1:i + 2] not in
                    (["SHAPE"], ["MASK"], ["STYLE"])]
            if ends:
                words = words[:ends[0]]
            if not words:
                continue
            key = (section, net, " ".join(words))
            via_layers = [layer for word in words if word in vias for layer in vias[word]]
            touched = set(via_layers)
            if words[0] in layers and (words.count("(") != 1 or not via_layers):
                touched.add(words[0])
            if not touched:
                sys.exit(f"changed_layers: {path}: no layer in the wiring of {net}: {' '.join(words)}")
            for layer in touched:
                counts[layer][key] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers and vias")
    args = parser.parse_args()

    layers, vias = lef_layers(args.lef)
    before = shapes(args.before, layers, vias)
    after = shapes(args.after, layers, vias)
    used = [layer for layer in layers if layer in before or layer in after]
    unknown = sorted((set(before) | set(after)) - set(layers))
    if unknown:
        sys.exit(f"changed_layers: layers outside the LEF: {' '.join(unknown)}")

    print(f"wiring by layer, {args.before} against {args.after}")
    print(f"{'layer':8} {'before':>9} {'after':>9} {'removed':>9} {'added':>9}")
    changed = []
    for layer in used:
        removed = sum((before[layer] - after[layer]).values())
        added = sum((after[layer] - before[layer]).values())
        print(f"{layer:8} {sum(before[layer].values()):9} {sum(after[layer].values()):9} {removed:9} {added:9}")
        if removed or added:
            changed.append(layer)
    print(f"changed: {' '.join(changed) if changed else 'none'}")
    print(f"unchanged: {' '.join(layer for layer in used if layer not in changed)}")


if __name__ == "__main__":
    main()
