#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from count_cells import components  # noqa: E402

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SPARE = re.compile(r"spare_(\d+)_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def core_area(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text)
    x0 = min(int(r[0]) for r in rows)
    y0 = min(int(r[1]) for r in rows)
    x1 = max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows)
    y1 = max(int(r[1]) for r in rows)
    return units, (x1 - x0) / units, (y1 - y0) / units


def unit_of(name):
    match = re.match(r"\\?(u_\w+?)[.\\]", name)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells and their reach.")
    parser.add_argument("--start", required=True, help="DEF before the spares")
    parser.add_argument("--final", required=True, help="DEF with the spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", help="nets of the stage, one a line")
    parser.add_argument("--row-height", type=float, default=0.27)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    start = components(args.start)
    final = components(args.final)
    units, width, height = core_area(args.final)
    height += args.row_height
    core = width * height

    def area(cells):
        return sum(sizes[master][0] * sizes[master][1] for master, _ in cells)

    spares = {name: cell for name, cell in final.items() if SPARE.match(name)}
    logic = {name: cell for name, cell in final.items()
             if not SPARE.match(name) and not cell[0].startswith(PHYSICAL) and cell[0] in sizes
             and not cell[0].startswith("fakeregfile")}
    print("spares by master")
    for master, count in sorted(collections.Counter(c[0] for c in spares.values()).items()):
        print(f"  {master:28s} {count:4d}")
    groups = collections.defaultdict(list)
    for name, (master, place) in spares.items():
        width_um = sizes[master][0]
        x = int(place[1]) / units + width_um / 2
        y = int(place[2]) / units + args.row_height / 2
        groups[int(SPARE.match(name).group(1))].append((x, y))
    print(f"spares: {len(spares)} cells in {len(groups)} groups, {area(spares.values()):.2f} um2, "
          f"{100 * area(spares.values()) / core:.3f}% of the core")

    def utilization(cells):
        placed = [c for c in cells.values() if not c[0].startswith(("FILLER", "DECAP"))]
        return 100 * area(placed) / core

    print(f"utilization: {utilization(start):.3f}% before, {utilization(final):.3f}% after "
          f"(core {width:.2f} x {height:.2f} um)")

    # group centres and the unit of the cells around each
    centres = {g: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for g, points in groups.items()}
    positions = []
    for name, (master, place) in logic.items():
        x = int(place[1]) / units + sizes[master][0] / 2
        y = int(place[2]) / units + sizes[master][1] / 2
        positions.append((name, x, y))
    worst = (0.0, None, None)
    for name, x, y in positions:
        group, distance = min(((g, math.hypot(x - c[0], y - c[1])) for g, c in centres.items()),
                              key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, name, group)
    distances = collections.defaultdict(list)
    for name, x, y in positions:
        distances[unit_of(name)].append(min(math.hypot(x - c[0], y - c[1]) for c in centres.values()))
    print("distance from each unit's cells to the nearest group centre (um)")
    print(f"  {'unit':18s} {'cells':>7s} {'mean':>6s} {'largest':>8s}")
    for unit, values in sorted(distances.items(), key=lambda item: -len(item[1])):
        print(f"  {unit:18s} {len(values):7d} {sum(values) / len(values):6.1f} {max(values):8.1f}")
    print(f"largest distance from a standard cell to its nearest group centre: {worst[0]:.1f} um "
          f"({worst[1]}, group {worst[2]})")

    # placement against the start
    # Fill in a gap that took spares is placed anew, so a fill cell may keep
    # its name with another master. Both kinds count as replaced fill.
    def fill(master):
        return master.startswith(("FILLER", "DECAP"))

    changed = sorted(name for name, cell in start.items() if final.get(name) != cell)
    replaced = [name for name in changed if fill(start[name][0])]
    others = [name for name in changed if not fill(start[name][0])]
    kinds = collections.Counter(start[name][0].split("_")[0] for name in replaced)
    print(f"fill cells replaced: {len(replaced)} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})")
    added = sorted(name for name in final if name not in start)
    print(f"cells added: {len(added)} ({len(spares)} spares, {len(added) - len(spares)} fill)")
    if args.changed:
        print(f"nets of the stage: {len(open(args.changed).read().split())}")
    if others:
        for name in others[:10]:
            print(f"changed {name} {start[name]} -> {final.get(name)}")
        print(f"FAIL spares: {len(others)} start cells other than fill moved, changed or removed")
        return 1
    print("PASS spares: only fill was replaced, and no other start cell moved or changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
