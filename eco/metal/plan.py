#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLAGS = {"frame_ferr": "frame_error", "hold_west_miss": "west", "hold_east_miss": "east", "first_overflow": "overflow"}
APB_INPUTS = [f"apb_paddr[{bit}]" for bit in range(12)] + ["apb_psel", "apb_penable", "apb_pwrite"]


class Netlist:
    def __init__(self, path, functions):
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.functions = functions
        text = open(path).read()
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            outputs = functions.get(master, {}).get("outputs", set())
            for pin, net in pins.items():
                if pin in outputs or pin in ("QN", "Q"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def inputs(self, name):
        master, pins = self.cells[name]
        outputs = self.functions.get(master, {}).get("outputs", set())
        return {pin: net for pin, net in pins.items() if pin not in outputs and pin not in ("QN", "Q")}

    def register(self, name):
        return self.master(name).startswith(("SDF", "DFF"))

    def distances(self, net, depth):
        """Nets in the fan-in of net, with their distance in cells, stopping at registers."""
        found = {net: 0}
        level = [net]
        for distance in range(1, depth + 1):
            following = []
            for current in level:
                if current not in self.driver:
                    continue
                cell = self.driver[current][0]
                if self.register(cell):
                    continue
                for source in self.inputs(cell).values():
                    if source not in found:
                        found[source] = distance
                        following.append(source)
            level = following
        return found

    def registers_behind(self, net, depth):
        names = set()
        for source in self.distances(net, depth):
            if source in self.driver and self.register(self.driver[source][0]):
                names.add(self.driver[source][0])
        return names


# Liberty functions as bit operations on integers
def liberty_functions(paths):
    functions = collections.defaultdict(lambda: {"outputs": set(), "function": {}})
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?output", line)
                if match and cell and pin:
                    functions[cell]["outputs"].add(pin)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[cell]["function"][pin] = match.group(1)
    return functions


def to_python(expression):
    text = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
    return re.sub(r"~\s*([A-Za-z_]\w*|\()", r"~\1", text)


class Evaluator:
    def __init__(self, netlist, variables):
        self.netlist = netlist
        self.mask = (1 << (1 << len(variables))) - 1
        self.values = {}
        for index, net in enumerate(variables):
            pattern = 0
            for row in range(1 << len(variables)):
                if row >> index & 1:
                    pattern |= 1 << row
            self.values[net] = pattern

    def value(self, net, stack=()):
        if net in self.values:
            return self.values[net]
        if net not in self.netlist.driver or net in stack:
            return None
        cell, pin = self.netlist.driver[net]
        master = self.netlist.master(cell)
        function = self.netlist.functions.get(master, {}).get("function", {}).get(pin)
        if function is None or self.netlist.register(cell):
            return None
        arguments = {}
        for name, source in self.netlist.inputs(cell).items():
            result = self.value(source, stack + (net,))
            if result is None:
                return None
            arguments[name] = result
        result = eval(to_python(function), {"__builtins__": {}}, arguments) & self.mask
        self.values[net] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="Find the nets of the metal fix in the spare database's netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl plan for the round")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    netlist = Netlist(args.netlist, functions)
    plan = []

    # the veto term: the net nearest to both the fire and the vertex ends
    def d_net(register):
        name = next(n for n in netlist.cells if n.lstrip("\\").startswith(register))
        return netlist.cells[name][1]["D"], name

    fire_ends = [d_net(f"u_decision.second_word[{bit}]$") for bit in range(8, 16)]
    vertex_end = d_net("u_decision.second_word[34]$")
    fire_cones = [netlist.distances(net, 4) for net, _ in fire_ends]
    vertex_cone = netlist.distances(vertex_end[0], 4)
    common = [net for net in vertex_cone if all(net in cone for cone in fire_cones)]
    vetoes = [net for net in common
              if any("[257]" in register for register in netlist.registers_behind(net, 6))]
    if not vetoes:
        sys.exit("no net carries VETO to both the fire and the vertex ends")
    term = min(vetoes, key=lambda net: vertex_cone[net] + max(cone[net] for cone in fire_cones))

    # the flags behind the term, each selected by the crossing's parity
    def flags_behind(net):
        flags = {}
        for source in sorted(set(netlist.inputs(netlist.driver[net][0]).values())):
            if source not in netlist.driver:
                continue
            found = {}
            for flag_net in sorted(set(netlist.inputs(netlist.driver[source][0]).values())):
                families = {family for register in netlist.registers_behind(flag_net, 2)
                            for family in FLAGS if f".{family}" in register}
                if len(families) == 1:
                    found[FLAGS[families.pop()]] = flag_net
            if len(found) == 4:
                flags = found
        return flags

    # A term driven by an inverter is the complement of VETO and the flags.
    # Both nets then feed the ends, and the loads of each take the narrowed
    # term of the same polarity.
    flags = flags_behind(term)
    terms = {"": term}
    term_cell = netlist.driver[term][0]
    if len(flags) != 4 and netlist.master(term_cell).startswith("INV"):
        veto = next(iter(netlist.inputs(term_cell).values()))
        flags = flags_behind(veto)
        terms = {"": veto, "_complement": term}
    if len(flags) != 4:
        sys.exit(f"the flags behind {term} were not found: {flags}")

    # loads of each term on the fire and on the vertex side
    loads = {}
    for suffix, net in terms.items():
        for cell, pin in netlist.loads[net]:
            if cell == term_cell and net != term:
                continue
            output = next(name for pin_name, name in netlist.cells[cell][1].items()
                          if pin_name in functions.get(netlist.master(cell), {}).get("outputs", ()))
            if output in vertex_cone and vertex_cone[output] < vertex_cone[net]:
                side = "vertex"
            elif any(output in cone and cone[output] < cone[net] for cone in fire_cones):
                side = "fire"
            else:
                sys.exit(f"the load {cell} {pin} of {net} is on neither side")
            loads.setdefault((side, suffix), []).append((cell, pin))
    if not any(side == "fire" for side, _ in loads) or not any(side == "vertex" for side, _ in loads):
        sys.exit(f"the loads of {term} split badly: {loads}")

    plan.append(["spare", "halo_flags", "OR2x2", [["A", flags["west"]], ["B", flags["east"]]], "metal_net_halo_flags"])
    narrowed = {"fire": ("metal_net_halo_flags", flags["frame_error"]), "vertex": (flags["frame_error"], flags["overflow"])}
    for (side, suffix), moved in sorted(loads.items()):
        first, second = narrowed[side]
        output = f"metal_net_{side}_veto{suffix}"
        if suffix:
            plan.append(["spare", f"{side}_veto{suffix}", "OAI22x1", [["A1", first], ["A2", second],
                                                                     ["B1", terms[""]], ["B2", terms[""]]], output])
        else:
            plan.append(["spare", f"{side}_veto", "OA21x2", [["A1", first], ["A2", second], ["B", terms[""]]], output])
        plan += [["move", cell, pin, output] for cell, pin in moved]

    # ID read: read data bit 0 also set in a read of address 0
    # The ports themselves are the variables, because a repair may have put
    # an inverter in place of a port's input buffer.
    evaluator = Evaluator(netlist, APB_INPUTS)
    rows = 1 << len(APB_INPUTS)
    target = 0
    for row in range(rows):
        address = row & 0xFFF
        select, enable, write = row >> 12 & 1, row >> 13 & 1, row >> 14 & 1
        if address == 0 and select and enable and not write:
            target |= 1 << row
    output_buffer = netlist.driver["apb_prdata[0]"][0]
    bit0 = netlist.cells[output_buffer][1]["A"]
    cone = set()
    for bit in range(32):
        port = f"apb_prdata[{bit}]"
        if port in netlist.driver:
            cone |= set(netlist.distances(netlist.cells[netlist.driver[port][0]][1]["A"], 12))
    candidates = {}
    for net in sorted(cone):
        value = evaluator.value(net)
        if value is not None and value not in (0, evaluator.mask) and value & target == target:
            candidates.setdefault(value, net)
    inverted = {}
    for net in sorted(cone):
        value = evaluator.value(net)
        if value is not None and (~value & evaluator.mask) & target == target:
            inverted.setdefault(~value & evaluator.mask, net)

    # the fewest two-input gates: AND2 of true nets, NOR2 of complements
    choice = None
    for size in (1, 2, 3):
        pools = [("AND2x2", candidates), ("NOR2x1", inverted)]
        for master, pool in pools:
            for combination in itertools.combinations(sorted(pool), size):
                value = evaluator.mask
                for item in combination:
                    value &= item
                if value == target:
                    choice = (master, [pool[item] for item in combination])
                    break
            if choice:
                break
        if choice:
            break
    if choice is None:
        sys.exit("no set of up to three nets decodes a read of ID")
    master, nets = choice
    if len(nets) == 1 and master == "AND2x2":
        id_net = nets[0]
    elif len(nets) == 1:
        plan.append(["spare", "id_select", "INVx1", [["A", nets[0]]], "metal_net_id_read"])
        id_net = "metal_net_id_read"
    elif len(nets) == 2:
        plan.append(["spare", "id_select", master, [["A", nets[0]], ["B", nets[1]]], "metal_net_id_read"])
        id_net = "metal_net_id_read"
    else:
        plan.append(["spare", "id_select_a", master, [["A", nets[0]], ["B", nets[1]]], "metal_net_id_part"])
        if master == "AND2x2":
            plan.append(["spare", "id_select", "AND2x2", [["A", "metal_net_id_part"], ["B", nets[2]]],
                         "metal_net_id_read"])
        else:
            sys.exit("three complemented nets need an inverter; not planned")
        id_net = "metal_net_id_read"
    plan.append(["spare", "id_bit", "OR2x2", [["A", bit0], ["B", id_net]], "metal_net_prdata_0"])
    plan.append(["move", output_buffer, "A", "metal_net_prdata_0"])

    # Escaped names of the netlist are the database's with their brackets escaped.
    def quote(word):
        if word.startswith("\\"):
            word = word[1:].replace("[", "\\[").replace("]", "\\]")
        return "{" + word + "}"

    with open(args.out, "w") as handle:
        handle.write("# generated by eco/metal/plan.py from the spare database's netlist\n")
        handle.write(f"# veto term {term}, flags {dict(sorted(flags.items()))}\n")
        handle.write(f"# read of ID decoded from {master} of {nets}, read data bit 0 was {bit0}\n")
        handle.write("set plan {\n")
        for item in plan:
            if item[0] == "spare":
                _, role, kind, pins, output = item
                connections = " ".join("{" + pin + " " + quote(net) + "}" for pin, net in pins)
                handle.write(f"  {{spare {role} {kind} {{{connections}}} {quote(output)}}}\n")
            else:
                _, cell, pin, net = item
                handle.write(f"  {{move {quote(cell)} {pin} {quote(net)}}}\n")
        handle.write("}\n")
    print(f"veto term {term}; flags {dict(sorted(flags.items()))}")
    print(f"loads moved {dict(sorted(loads.items()))}")
    print(f"read of ID: {master} of {nets}; bit 0 was {bit0}")
    print(f"{sum(1 for item in plan if item[0] == 'spare')} spares, "
          f"{sum(1 for item in plan if item[0] == 'move')} pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
