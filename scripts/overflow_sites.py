#!/usr/bin/env python3
"""Where the global router's congested gcells lie, against the register files of a routed DEF."""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import lef_sizes  # noqa: E402

EDGE = re.compile(r'violation type: (\w+) congestion')
COMMENT = re.compile(r'capacity:(\d+) usage:(\d+) congestion:(\d+)')
BBOX = re.compile(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)')
UNITS = re.compile(r'^UNITS DISTANCE MICRONS (\d+)')
MACRO_PLACE = re.compile(r'^\s*- (\S+) (fakeregfile_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)')


def read_macros(def_path, sizes):
    units = None
    macros = []
    for line in open(def_path):
        found = UNITS.match(line)
        if found:
            units = int(found.group(1))
            continue
        found = MACRO_PLACE.match(line)
        if found:
            if units is None:
                sys.exit(f'FAIL overflow sites: no UNITS line before the components of {def_path}')
            name, master, x, y, orient = found.groups()
            if master not in sizes:
                sys.exit(f'FAIL overflow sites: no size for {master}')
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            macros.append((name, x0, y0, x0 + width, y0 + height))
    if not macros:
        sys.exit(f'FAIL overflow sites: no register file placed in {def_path}')
    return macros


def read_edges(report_path):
    edges = []
    direction = capacity = usage = over = None
    for number, line in enumerate(open(report_path), 1):
        line = line.strip()
        if not line or line.startswith('srcs:'):
            continue
        found = EDGE.match(line)
        if found:
            direction = found.group(1).lower()
            continue
        found = COMMENT.search(line)
        if found:
            capacity, usage, over = map(int, found.groups())
            continue
        found = BBOX.search(line)
        if found and direction is not None and capacity is not None:
            x0, y0, x1, y1 = map(float, found.groups())
            edges.append((direction, capacity, usage, over, (x0 + x1) / 2, (y0 + y1) / 2))
            direction = capacity = usage = over = None
            continue
        sys.exit(f'FAIL overflow sites: {report_path}:{number} not parsed: {line}')
    return edges


def site(x, y, macros, near):
    best = None
    for name, x0, y0, x1, y1 in macros:
        dx = max(x0 - x, 0.0, x - x1)
        dy = max(y0 - y, 0.0, y - y1)
        gap = max(dx, dy)
        if best is None or gap < best[0]:
            if dx == 0 and dy == 0:
                place = 'over'
            elif dy == 0 and x < x0:
                place = 'west of'
            elif dy == 0:
                place = 'east of'
            elif y < y0:
                place = 'south of'
            else:
                place = 'north of'
            best = (gap, place, name)
    gap, place, name = best
    if gap > near:
        return 'open core'
    return f'{place} {name}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True, help='congestion report of the global router')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True, help='LEF of the register files')
    parser.add_argument('--near-um', type=float, default=2.0)
    args = parser.parse_args()

    macros = read_macros(args.def_path, lef_sizes(args.lef))
    edges = read_edges(args.report)
    if not edges:
        sys.exit(f'FAIL overflow sites: no congested gcell in {args.report}')

    groups = collections.Counter()
    for direction, capacity, usage, over, x, y in edges:
        where = site(x, y, macros, args.near_um)
        groups[(where, direction)] += over
        print(f'gcell {direction} {x:.2f} {y:.2f} capacity {capacity} usage {usage} over {over} {where}')
    for (where, direction), over in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        print(f'group {over} tracks {direction} {where}')
    print(f'total {len(edges)} gcells {sum(edge[3] for edge in edges)} tracks')


if __name__ == '__main__':
    main()
