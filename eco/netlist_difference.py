#!/usr/bin/env python3
"""Cells and nets that differ between two DEF files of one block."""

import argparse
import re
import sys


def section(text, name):
    found = re.search(rf'^{name} \d+ ;(.*?)^END {name}$', text, re.S | re.M)
    return found.group(1).split(';') if found else []


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for statement in section(text, 'COMPONENTS'):
        words = statement.split()
        if len(words) > 2 and words[0] == '-':
            placed = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
            cells[words[1]] = (words[2], placed.groups()[1:] if placed else None)
    nets = {}
    for statement in section(text, 'NETS'):
        words = statement.split()
        if len(words) > 1 and words[0] == '-':
            pins = re.findall(r'\( (\S+) (\S+) \)', statement.split('+')[0])
            nets[words[1]] = frozenset(pins)
    return cells, nets


def is_fill(master):
    return master.startswith(('FILLER', 'DECAP'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start')
    parser.add_argument('final')
    arguments = parser.parse_args()

    start_cells, start_nets = read_def(arguments.start)
    final_cells, final_nets = read_def(arguments.final)
    if not start_cells or not final_cells:
        sys.exit('netlist_difference: a DEF without components')

    rows = []
    counts = dict.fromkeys(('added', 'removed', 'resized', 'moved'), 0)
    fill = [sum(is_fill(master) for master, _ in cells.values()) for cells in (start_cells, final_cells)]
    for name in sorted(set(start_cells) | set(final_cells)):
        before = start_cells.get(name)
        after = final_cells.get(name)
        master = (after or before)[0]
        if is_fill(master):
            continue
        if before is None:
            kind, text = 'added', after[0]
        elif after is None:
            kind, text = 'removed', before[0]
        elif before[0] != after[0]:
            kind, text = 'resized', f'{before[0]} {after[0]}'
        elif before[1] != after[1]:
            kind, text = 'moved', after[0]
        else:
            continue
        counts[kind] += 1
        rows.append(f'{kind} {name} {text}')

    net_counts = dict.fromkeys(('added', 'removed', 'changed'), 0)
    net_rows = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name)
        after = final_nets.get(name)
        if before is None:
            kind = 'added'
        elif after is None:
            kind = 'removed'
        elif before != after:
            kind = 'changed'
        else:
            continue
        net_counts[kind] += 1
        net_rows.append(f'net {kind} {name}')

    print(f'start {arguments.start}')
    print(f'final {arguments.final}')
    print('cells added {added}, removed {removed}, resized {resized}, moved {moved}'.format(**counts))
    print(f'fill cells {fill[0]} before, {fill[1]} after')
    print('nets added {added}, removed {removed}, with other pins {changed}'.format(**net_counts))
    print()
    for row in rows + net_rows:
        print(row)


if __name__ == '__main__':
    main()
