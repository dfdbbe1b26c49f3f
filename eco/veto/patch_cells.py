import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$")


def read_directions(lef_files):
    directions = {}
    for lef in lef_files:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    ports = {}
    instances = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = PORT.match(line)
        if match:
            kind, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = kind
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = kind
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            current = unescape(match.group(2))
            instances[current] = {"master": match.group(1), "pins": {}}
            continue
        match = PIN.match(line)
        if match and current:
            net = match.group(2).strip()
            if net:
                instances[current]["pins"][match.group(1)] = unescape(net)
            continue
        if line.strip() == ");":
            current = None
    return ports, instances


# The patch holds the new registers and the cones in front of their inputs and
# of the changed endpoints, cut at register outputs and input ports, which the
# routed database has too.
def main():
    parser = argparse.ArgumentParser(description="Write the cells of a functional ECO as Tcl lists.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--registers", nargs="+", required=True, help="names of the new registers")
    parser.add_argument("--endpoints", nargs="+", required=True,
                        help="changed endpoints: a register's D pin as INSTANCE/D, or an output port")
    parser.add_argument("--port-unit", default="u_apb", help="unit of the logic in front of changed output ports")
    parser.add_argument("--macros", nargs="*", default=[], help="macro masters, left out of the cones")
    parser.add_argument("--scan-master", default="SDF{edge}x{size}_ASAP7_75t_{vt}",
                        help="scan twin of a plain flip-flop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)

    # A cone that reaches a macro stops with a net that has no driver.
    drivers = {}
    for name, inst in instances.items():
        if inst["master"] in args.macros:
            continue
        pins = directions.get(inst["master"])
        if pins is None:
            sys.exit(f"patch: no LEF for {inst['master']} of {name}")
        for pin, net in inst["pins"].items():
            if pin not in pins:
                sys.exit(f"patch: {inst['master']} has no pin {pin}")
            if pins[pin] == "OUTPUT":
                drivers[net] = (name, pin)

    def is_register(name):
        return instances[name]["master"].startswith("DFF")

    for register in args.registers:
        if register not in instances or not is_register(register):
            sys.exit(f"patch: new register {register} is not in the netlist")

    # roots: new registers' inputs and the changed endpoints
    roots = []
    for register in args.registers:
        roots.append(("pin", register, "D", instances[register]["pins"]["D"]))
    for endpoint in args.endpoints:
        if "/" in endpoint:
            inst, pin = endpoint.rsplit("/", 1)
            if inst not in instances or pin not in instances[inst]["pins"]:
                sys.exit(f"patch: endpoint {endpoint} is not in the netlist")
            roots.append(("pin", inst, pin, instances[inst]["pins"][pin]))
        else:
            if ports.get(endpoint) != "output":
                sys.exit(f"patch: endpoint {endpoint} is not an output port")
            driven = [net for net, (inst, pin) in drivers.items() if net == endpoint]
            if not driven:
                sys.exit(f"patch: output {endpoint} has no driver")
            roots.append(("output", endpoint, "", endpoint))

    # cones, cut at registers and input ports
    # A cell belongs to the unit of the first root whose cone reaches it, an
    # output port to the register interface.
    def unit_of(root):
        kind, target = root[0], root[1]
        if kind == "output":
            return args.port_unit
        return target.split(".", 1)[0] if "." in target else args.port_unit

    cells = set()
    units = {}
    leaves = {}
    pending = [(root[3], unit_of(root)) for root in roots]
    seen = set()
    while pending:
        net, unit = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "input":
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"patch: net {net} has no driver")
        inst, pin = drivers[net]
        if is_register(inst):
            if inst not in args.registers:
                leaves[net] = ("register", inst)
            continue
        master = instances[inst]["master"]
        if not re.match(r"^[A-Z]", master) or "fakeregfile" in master or master.startswith("ICG"):
            sys.exit(f"patch: cone reaches {master} {inst}")
        cells.add(inst)
        units.setdefault(inst, unit)
        for other_pin, other_net in instances[inst]["pins"].items():
            if directions[master][other_pin] == "INPUT":
                pending.append((other_net, unit))

    # names in the database
    order = sorted(cells)
    cell_names = {inst: f"{units[inst]}.veto_cell_{index}" for index, inst in enumerate(order)}
    net_names = {}

    def patch_net(net):
        if net not in net_names:
            net_names[net] = f"veto_net_{len(net_names)}"
        return net_names[net]

    def reference(net):
        if net in leaves:
            kind, name = leaves[net]
            return [kind, name]
        return ["net", patch_net(net)]

    lines = []
    for register in args.registers:
        match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", instances[register]["master"])
        if not match:
            sys.exit(f"patch: {register} is a {instances[register]['master']}")
        edge, size, vt = match.groups()
        pins = instances[register]["pins"]
        master = args.scan_master.format(edge=edge, size=size, vt=vt)
        lines.append(["register", register, master, pins["CLK"], reference(pins["D"]), patch_net(pins["QN"])])
    for inst in order:
        master = instances[inst]["master"]
        connections = []
        for pin, net in sorted(instances[inst]["pins"].items()):
            if directions[master][pin] == "OUTPUT":
                connections.append([pin, ["net", patch_net(net)]])
            else:
                connections.append([pin, reference(net)])
        lines.append(["cell", cell_names[inst], master, inst, connections])
    for kind, target, pin, net in roots:
        if kind == "pin" and target in args.registers:
            continue
        lines.append(["endpoint", kind, target, pin, reference(net)])

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        if item == "" or re.search(r"[\s{}\[\]$\\;\"]", item):
            return "{" + item + "}"
        return item

    with open(args.out, "w") as out:
        out.write("# generated by eco/veto/patch_cells.py from " + args.netlist + "\n")
        out.write("set patch {\n")
        for line in lines:
            out.write("  " + tcl(line) + "\n")
        out.write("}\n")
    registers = sum(1 for line in lines if line[0] == "register")
    endpoints = sum(1 for line in lines if line[0] == "endpoint")
    print(f"patch: {registers} registers, {len(order)} cells, {endpoints} changed endpoints, "
          f"{len(leaves)} leaf nets ({sum(1 for kind, _ in leaves.values() if kind == 'port')} ports)")


if __name__ == "__main__":
    main()
