#!/usr/bin/env python3
"""Trace each scan chain of the final netlist from scan_in to scan_out through the SI pins."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from cell_models import read_models  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
CLOCKS = ("clk", "pclk")


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = set()
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                match = re.match(r"\s*\w+\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$", statement)
                if not match:
                    raise ValueError(f"port not read: {' '.join(words)[:80]}")
                msb, lsb, name = match.groups()
                bits = range(int(lsb), int(msb) + 1) if msb else [None]
                self.ports.update(name if bit is None else f"{name}[{bit}]" for bit in bits)
            elif words[0] == "assign":
                target, source = [net_name(side) for side in statement.split("assign", 1)[1].split("=")]
                self.add_pin(f"assign:{target}", "A", source, "input")
                self.add_pin(f"assign:{target}", "Y", target, "output")
                self.cells[f"assign:{target}"] = "BUF_ASSIGN"
            elif words[0] not in ("module", "endmodule", "wire", "inout"):
                match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError(f"statement not read: {' '.join(words)[:80]}")
                cell, name, body = match.groups()
                name = net_name(name)
                self.cells[name] = cell
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                    if net:
                        self.add_pin(name, pin, net_name(net), directions.get(cell, {}).get(pin, "input"))

    def add_pin(self, inst, pin, net, direction):
        self.pins[(inst, pin)] = net
        if direction == "output":
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))

    def scan_loads(self, net):
        """SI pins and ports behind a net, through buffers and inverters, with the inversion of each."""
        found = []
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            if net in self.ports and net.startswith("scan_out"):
                found.append((net, None, inverted))
            for inst, pin in self.loads.get(net, []):
                cell = self.cells[inst]
                if pin == "SI":
                    found.append((inst, "SI", inverted))
                elif pin == "A" and (PASS_THROUGH.match(cell) or INVERTER.match(cell)):
                    output = self.pins.get((inst, "Y"))
                    if output:
                        pending.append((output, inverted ^ bool(INVERTER.match(cell))))
        return found

    def clock_port(self, inst):
        net = self.pins.get((inst, "CLK"))
        for _ in range(100):
            if net in self.ports:
                return net
            if net not in self.driver:
                return None
            driver = self.driver[net][0]
            cell = self.cells[driver]
            if PASS_THROUGH.match(cell) or INVERTER.match(cell):
                net = self.pins.get((driver, "A"))
            elif CLOCK_GATE.match(cell):
                net = self.pins.get((driver, "CLK"))
            else:
                return None
        return None


def net_name(text):
    return text.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        directions = {cell: dict(ports or []) for cell, ports in read_models(args.models + args.macro_models).items()}
        for cell in list(directions):
            if cell.endswith("_ASAP7_75t_R"):
                for vt in ("L", "SL"):
                    directions[cell[:-1] + vt] = directions[cell]
        netlist = Netlist(args.netlist, directions)
    except (OSError, ValueError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    scan_flops = {inst for inst, pin in netlist.pins if pin == "SI"}
    scan_inputs = sorted(int(port[8:-1]) for port in netlist.ports if port.startswith("scan_in["))
    problems = []
    rows = []
    on_chain = set()
    for index in scan_inputs:
        scan_out = f"scan_out[{index}]"
        flops = []
        inverted = 0
        net = f"scan_in[{index}]"
        while True:
            found = netlist.scan_loads(net)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                problems.append(f"chain {index} forks or stops after {where}: {len(found)} scan loads")
                break
            inst, pin, path_inverted = found[0]
            inverted ^= path_inverted
            if pin is None:
                if inst != scan_out:
                    problems.append(f"chain {index} ends on {inst}")
                break
            if inst in on_chain:
                problems.append(f"chain {index} meets {inst} twice")
                break
            flops.append(inst)
            on_chain.add(inst)
            if (inst, "QN") in netlist.pins:
                inverted ^= 1
                net = netlist.pins[(inst, "QN")]
            else:
                net = netlist.pins.get((inst, "Q"))
        domains = {netlist.clock_port(flop) for flop in flops}
        if len(domains) != 1 or not domains <= set(CLOCKS):
            problems.append(f"chain {index} has clocks {sorted(map(str, domains))}")
            continue
        rows.append((index, len(flops), inverted, CLOCKS.index(domains.pop())))

    off_chain = scan_flops - on_chain
    if off_chain:
        problems.append(f"{len(off_chain)} scan flip-flops on no chain, such as {sorted(off_chain)[0]}")
    if not scan_inputs:
        problems.append("no scan_in ports")

    if problems:
        print(f"{'chain':>5} {'flops':>6} {'clock':>6} {'inverted':>9}")
        for index, length, inverted, clock in rows:
            print(f"{index:5d} {length:6d} {CLOCKS[clock]:>6} {'yes' if inverted else 'no':>9}")
        for problem in problems:
            print(problem)
        print(f"FAIL scan chains: {len(problems)} faults in tracing {len(scan_inputs)} chains")
        return 1

    Path(args.out).write_text("".join(f"{index} {length} {inverted} {clock}\n"
                                      for index, length, inverted, clock in rows))
    print(f"{len(rows)} chains traced through {len(on_chain)} scan flip-flops, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
