#!/usr/bin/env python3
import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def read_netlist(path):
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(open(path).read()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        for pin, net in PIN.findall(body):
            if pin in OUTPUT_PINS:
                outputs[name].append(net.strip())
            else:
                loads[net.strip()].append(name)
    return outputs, loads


# Repair buffers carry no unit in their names, so each is given the unit of
# the first register or unit cell that its output reaches.
def unit_of(name, outputs, loads, depth=0):
    bare = name.lstrip("\\")
    if bare.startswith("u_"):
        return bare.split(".")[0]
    if depth > 12:
        return "unknown"
    for net in outputs.get(name, []):
        for load in loads.get(net, []):
            unit = unit_of(load, outputs, loads, depth + 1)
            if unit != "unknown":
                return unit
    return "unknown"


def main():
    parser = argparse.ArgumentParser(description="Count the touched cells of the ECO rounds by kind and unit.")
    parser.add_argument("--netlist", required=True, help="final netlist of the last ECO round")
    parser.add_argument("--touched", required=True, help="list written by count_cells.py --list")
    args = parser.parse_args()

    outputs, loads = read_netlist(args.netlist)
    table = collections.Counter()
    for line in open(args.touched):
        words = line.split()
        if len(words) >= 2:
            table[(words[0], unit_of(words[1], outputs, loads))] += 1

    kinds = sorted({kind for kind, _ in table})
    print("unit", *kinds, "total")
    for unit in sorted({unit for _, unit in table}):
        row = [table[(kind, unit)] for kind in kinds]
        print(unit, *row, sum(row))


if __name__ == "__main__":
    main()
