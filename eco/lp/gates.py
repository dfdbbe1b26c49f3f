#!/usr/bin/env python3
"""Clock gates of a netlist, the registers behind each, and the registers
that must stay on the free clock."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
REGISTER = re.compile(r"^S?DF|^DFF")
PASSING = re.compile(r"^(BUF|INV|HB\d)")


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(body)})
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ungated", nargs="*", default=[],
                        help="name patterns of registers that no gate may clock")
    parser.add_argument("--list", help="file for one line a gate: gate, master, bits, first register")
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def behind(net, depth=0):
        """Registers clocked from a net, through clock buffers."""
        found = []
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if REGISTER.match(master) and pin == "CLK":
                found.append(name)
            elif PASSING.match(master) and depth < 8:
                found += behind(cells[name][1]["Y"], depth + 1)
        return found

    # A port register takes its data from an input port, or drives an output
    # port, through buffers and inverters alone.
    def from_input(net, depth=0):
        if ports.get(net) == "input":
            return True
        driver = drivers.get(net)
        if driver is None or depth > 6 or not PASSING.match(cells[driver][0]):
            return False
        return from_input(cells[driver][1].get("A", ""), depth + 1)

    def to_output(net, depth=0):
        if ports.get(net) == "output":
            return True
        for name, pin in loads.get(net, []):
            if depth < 6 and PASSING.match(cells[name][0]) and to_output(cells[name][1]["Y"], depth + 1):
                return True
        return False

    gates = [(name, master, pins) for name, (master, pins) in sorted(cells.items()) if master.startswith("ICG")]
    rows, gated = [], {}
    for name, master, pins in gates:
        registers = behind(pins.get("GCLK", ""))
        for register in registers:
            gated[register] = name
        rows.append((name, master, len(registers), registers[0] if registers else "-"))

    by_master = defaultdict(int)
    for _, master, _, _ in rows:
        by_master[master] += 1
    bits = sum(row[2] for row in rows)
    print(f"clock gates {len(rows)}, registers behind them {bits} of "
          f"{sum(1 for master, _ in cells.values() if REGISTER.match(master))}")
    for master, count in sorted(by_master.items()):
        print(f"  {master} {count}")
    sizes = sorted(row[2] for row in rows)
    if sizes:
        print(f"registers a gate: least {sizes[0]}, median {sizes[len(sizes) // 2]}, most {sizes[-1]}")
    if args.list:
        Path(args.list).write_text("".join(f"{row[0]} {row[1]} {row[2]} {row[3]}\n" for row in rows))

    wrong = []
    for register, gate in sorted(gated.items()):
        master, pins = cells[register]
        named = any(fnmatch.fnmatchcase(register, pattern) for pattern in args.ungated)
        if named or from_input(pins.get("D", "")) or to_output(pins.get("QN", pins.get("Q", ""))):
            wrong.append(f"{register} behind {gate}")
    for line in wrong:
        print(f"FAIL gated port or reset register: {line}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
