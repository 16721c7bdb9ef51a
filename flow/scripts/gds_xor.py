#!/usr/bin/env python3
import argparse
import collections
import sys
import time

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"


class Unreadable(Exception):
    pass


def read_layout(path, top_name):
    try:
        with open(path, "rb") as file:
            if file.read(4) != GDS_HEADER:
                raise Unreadable(f"{path} is not a GDS file")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}") from None

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            raise Unreadable(f"{path} has {len(tops)} top cells ({names}), so give one with --top")
        top = tops[0]
    return layout, top


# flat polygons and texts of every layer that holds any, keyed by (layer, datatype)
def flat_layers(layout, top, scale):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index), scale)
        texts = db.Texts(top.begin_shapes_rec(index), scale)
        if region.count() or texts.count():
            layers[(info.layer, info.datatype)] = (region, texts)
    return layers


def text_keys(texts):
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def main():
    parser = argparse.ArgumentParser(description="layer by layer XOR of two GDS files")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", help="top cell of both files (default: the single top cell of each)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        layout_a, top_a = read_layout(args.gds_a, args.top)
        layout_b, top_b = read_layout(args.gds_b, args.top)
    except Unreadable as error:
        print(f"GDS XOR ERROR: {error}")
        return 2

    # the second file is brought to the first one's database unit
    dbu = layout_a.dbu
    layers_a = flat_layers(layout_a, top_a, db.ICplxTrans(1.0))
    layers_b = flat_layers(layout_b, top_b, db.ICplxTrans(layout_b.dbu / dbu))
    print(f"a: {args.gds_a} (top {top_a.name}, dbu {layout_a.dbu:g} um)")
    print(f"b: {args.gds_b} (top {top_b.name}, dbu {layout_b.dbu:g} um)")

    failed = []
    top_differs = top_a.name != top_b.name
    if top_differs:
        print(f"top cells differ: {top_a.name} and {top_b.name}")

    empty = (db.Region(), db.Texts())
    for key in sorted(set(layers_a) | set(layers_b)):
        name = "%d/%d" % key
        region_a, texts_a = layers_a.get(key, empty)
        region_b, texts_b = layers_b.get(key, empty)
        xor = region_a ^ region_b
        keys_a, keys_b = text_keys(texts_a), text_keys(texts_b)
        text_diffs = sum(((keys_a - keys_b) + (keys_b - keys_a)).values())

        if key not in layers_b:
            verdict = "missing in b"
        elif key not in layers_a:
            verdict = "missing in a"
        elif xor.is_empty() and text_diffs == 0:
            verdict = "same"
        else:
            verdict = "DIFFERS"
        if verdict != "same":
            failed.append(name)
        print(f"layer {name:<7} shapes {region_a.count():>7} {region_b.count():>7}  texts {texts_a.count():>6} {texts_b.count():>6}"
              f"  xor {xor.count():>5} polygons {xor.area() * dbu * dbu:12.6f} um2  text diffs {text_diffs:>4}  {verdict}")

    seconds = time.monotonic() - start
    count = len(set(layers_a) | set(layers_b))
    if count == 0:
        print("GDS XOR ERROR: no layer has shapes under either top cell, so nothing was compared")
        return 2
    if failed or top_differs:
        print(f"GDS XOR FAIL: {len(failed)} of {count} layers differ ({', '.join(failed) or 'top cell name only'}) ({seconds:.1f} s)")
        return 1
    print(f"GDS XOR PASS: {count} layers equal ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
