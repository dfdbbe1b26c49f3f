#!/usr/bin/env python3
import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\\?\S+?)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\?\S+(?:\s*\[\d+\])?)\s*=\s*(\\?\S+(?:\s*\[\d+\])?)\s*;", re.M)
DEPTH = 12

Netlist = collections.namedtuple("Netlist", "outputs loads inputs drivers ports")


def bare(name):
    """Name of a cell without the escapes of the netlist (\\name) or of the DEF (\\[)."""
    return re.sub(r"\\(.)", r"\1", name.lstrip("\\"))


def read_netlist(path):
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = bare(name)
        for pin, net in PIN.findall(body):
            if pin in OUTPUT_PINS:
                outputs[name].append(net.strip())
                drivers[net.strip()].append(name)
            else:
                loads[net.strip()].append(name)
                inputs[name].append(net.strip())
    # Each output port by the net that reaches it: the port's own net, or the
    # net assigned to it.
    names = set(OUTPUT_PORT.findall(text))
    ports = collections.defaultdict(list)
    for net in list(drivers) + list(loads):
        if net.split("[")[0] in names:
            ports[net].append(net)
    for port, net in ASSIGN.findall(text):
        if port.split("[")[0].strip() in names:
            ports[net.strip()].append(port.replace(" ", ""))
    return Netlist(outputs, loads, inputs, drivers, ports)


def name_unit(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    if name.startswith("spare_"):
        return "spare"
    return None


# Repair buffers carry no unit in their names, so each is given the unit of
# the first register or unit cell that its output reaches.
def unit_of(name, netlist, depth=0):
    unit = name_unit(name)
    if unit:
        return unit
    if depth > DEPTH:
        return "unknown"
    for net in netlist.outputs.get(name, []):
        for load in netlist.loads.get(net, []):
            unit = unit_of(load, netlist, depth + 1)
            if unit != "unknown":
                return unit
    return "unknown"


def ports_reached(name, netlist):
    """Output ports in the output cone of a cell, nearest first."""
    ports = []
    seen = {name}
    level = [name]
    for _ in range(DEPTH + 1):
        following = []
        for cell in level:
            for net in netlist.outputs.get(cell, []):
                for port in netlist.ports.get(net, []):
                    if port not in ports:
                        ports.append(port)
                for load in netlist.loads.get(net, []):
                    if load not in seen:
                        seen.add(load)
                        following.append(load)
        level = following
    return ports


def driving_unit(nets, netlist):
    """Unit of the nearest registers or unit cells that drive the nets, through their input cones.

    Of the units found at the nearest level, the one found most often is
    taken."""
    seen = set()
    for _ in range(DEPTH + 1):
        level = []
        for net in nets:
            for driver in netlist.drivers.get(net, []):
                if driver not in seen:
                    seen.add(driver)
                    level.append(driver)
        units = collections.Counter(name_unit(cell) for cell in level if name_unit(cell))
        if units:
            return sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
        nets = [net for cell in level for net in netlist.inputs.get(cell, [])]
    return None


# A cell that reaches no unit cell or register feeds an output port only, or
# nothing. It is given the unit that drives the cone of the first port it
# reaches, else the port's name, and a cell that reaches no port the unit
# that drives its own inputs.
def unit_of_cell(name, netlist):
    unit = unit_of(name, netlist)
    if unit != "unknown":
        return unit
    ports = ports_reached(name, netlist)
    for port in ports:
        unit = driving_unit([net for net, names in netlist.ports.items() if port in names], netlist)
        if unit:
            return unit
    if ports:
        return "port:" + ports[0].split("[")[0]
    return driving_unit(netlist.inputs.get(name, []), netlist) or "unknown"


def main():
    parser = argparse.ArgumentParser(description="Count the touched cells of the ECO rounds by kind and unit.")
    parser.add_argument("--netlist", required=True, help="final netlist of the last ECO round")
    parser.add_argument("--touched", required=True, help="list written by count_cells.py --list")
    parser.add_argument("--start-netlist",
                        help="netlist of the start, in which removed and reconnected cells are traced")
    args = parser.parse_args()

    final = read_netlist(args.netlist)
    start = read_netlist(args.start_netlist) if args.start_netlist else final
    table = collections.Counter()
    for line in open(args.touched):
        words = line.split()
        if len(words) >= 2:
            netlist = start if words[0] in ("removed", "reconnected") else final
            table[(words[0], unit_of_cell(bare(words[1]), netlist))] += 1

    kinds = sorted({kind for kind, _ in table})
    print("unit", *kinds, "total")
    for unit in sorted({unit for _, unit in table}):
        row = [table[(kind, unit)] for kind in kinds]
        print(unit, *row, sum(row))


if __name__ == "__main__":
    main()
