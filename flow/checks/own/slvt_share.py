#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        with open(path, errors="replace") as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path}: {error.strerror}") from None


def read_classes(paths):
    classes = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", text, re.M | re.S):
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            classes[name] = " ".join(kind[1].split()) if kind else ""
    if not classes:
        raise Unreadable("no cell in the LEF files")
    return classes


def read_components(path):
    text = read_text(path, "DEF")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"no COMPONENTS section in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
    if len(components) != int(section[1]):
        raise Unreadable(f"{path} declares {section[1]} components and lists {len(components)}")
    return components


def share(def_file, classes, limit):
    components = read_components(def_file)
    cells = 0
    slvt = 0
    blocks = 0
    unknown = set()
    for _, master in components:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
            continue
        if kind.startswith("BLOCK"):
            blocks += 1
            continue
        if kind.startswith(PHYSICAL_CLASSES) or PHYSICAL_NAMES.match(master):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    if unknown:
        raise Unreadable(f"{len(unknown)} masters in no LEF ({', '.join(sorted(unknown)[:5])})")
    if cells == 0:
        raise Unreadable(f"no cells in {def_file}")
    percent = 100.0 * slvt / cells
    apart = f", {blocks} blocks apart" if blocks else ""
    return percent <= limit, f"{percent:.1f}% ({slvt} of {cells} cells{apart})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL=DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, default=32.0)
    arguments = parser.parse_args()

    results = []
    passed = True
    try:
        classes = read_classes(arguments.lef)
    except Unreadable as error:
        print(f"FAIL slvt_share: {error}")
        return 1
    for item in arguments.levels:
        level, _, def_file = item.rpartition("=")
        try:
            ok, figure = share(def_file, classes, arguments.limit)
        except Unreadable as error:
            ok, figure = False, str(error)
        passed = passed and ok
        results.append(f"{level or def_file} {figure}")
    print(f"{'PASS' if passed else 'FAIL'} slvt_share: {', '.join(results)}; limit {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
