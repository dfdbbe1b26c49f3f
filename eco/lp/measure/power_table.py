#!/usr/bin/env python3
"""Expected power of clock gates on the metal revision's register groups and register-file ports."""
import argparse
import csv
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

PERIOD_S = 734e-12
MACRO_EDGE_J = 1.345e-12
MACRO_PORT_W = 2 * MACRO_EDGE_J / PERIOD_S
MACRO_ASSUMED_W = 1.4e-3
MACROS = ("fakeregfile_32x46", "fakeregfile_64x64")
REGISTER = re.compile(r"^(SDF|DFF)")
ICG = re.compile(r"^ICG")
CLOCK_DOMAIN_OTHER = re.compile(r"^(u_apb\.|u_rst_|spare_)")
PORT_GROUPS = re.compile(r"port_word|halo_[we](_out)?_data")
STAGE_PINS = {"A": "in", "CLK": "in", "Y": "out", "GCLK": "out"}
LOAD_LIMIT = 0.5


class Fault(Exception):
    pass


def read_log(path):
    if not path.is_file():
        raise Fault(f"{path}: missing")
    groups, gates, ports = [], {}, {}
    clocks = None
    ended = False
    for line in path.read_text().splitlines():
        if line.startswith("LP TABLE END"):
            ended = True
        elif line.startswith("LP TABLE "):
            clocks = int(line.split()[2])
        elif line.startswith("GROUP "):
            name, clock, rest = [f.strip() for f in line[6:].split(" | ", 2)]
            source, bits, total, reset, loads = [f.strip() for f in rest.rsplit(" | ", 4)]
            groups.append(dict(name=name, clock=clock, source=source, rtl_bits=int(bits), clocks=int(total),
                               reset=int(reset), loads=int(loads)))
        elif line.startswith("GATE "):
            name, total, open_clocks = [f.strip() for f in line[5:].split("|")]
            gates[name] = int(open_clocks) / int(total)
        elif line.startswith("PORT "):
            name, total, reads, writes = [f.strip() for f in line[5:].split("|")]
            ports[name] = (int(reads) / int(total), int(writes) / int(total))
    if not ended or not clocks or not groups or len(ports) != 20:
        raise Fault(f"{path}: no complete table (groups {len(groups)}, ports {len(ports)})")
    return clocks, groups, gates, ports


def read_instances(path):
    if not path.is_file():
        raise Fault(f"{path}: missing")
    table = {}
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            table[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    return table


def read_clock_tree(path, instances):
    """Leaf registers and macros below each clock buffer and clock gate of the netlist."""
    if not path.is_file():
        raise Fault(f"{path}: missing")
    text = path.read_text()
    drives = {}
    sinks = defaultdict(list)
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = name.lstrip("\\")
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in connections.items()}
        if name.startswith("clkbuf") or ICG.match(cell):
            source = connections.get("A") or connections.get("CLK")
            drives[name] = connections.get("Y") or connections.get("GCLK")
            sinks[source].append(name)
        elif REGISTER.match(cell) and "CLK" in connections:
            sinks[connections["CLK"]].append(name)
        elif cell in MACROS:
            for pin in ("rclk", "wclk"):
                if pin in connections:
                    sinks[connections[pin]].append(f"{name}:{pin}")
    if not drives:
        raise Fault(f"{path}: no clock buffers found")

    leaves = {}

    def below(cell):
        if cell not in leaves:
            found = set()
            for sink in sinks.get(drives[cell], []):
                found |= below(sink) if sink in drives else {sink}
            leaves[cell] = found
        return leaves[cell]

    sys.setrecursionlimit(10000)
    for cell in drives:
        below(cell)
    gated = set()
    for cell in drives:
        if ICG.match(instances.get(cell, ("",))[0]):
            gated |= leaves[cell]
    return leaves, gated


def pattern(name):
    base = name.replace(", per bit", "")
    text = re.escape(base)
    text = re.sub(r"\\\{([^}]*)\\\}", lambda m: "(?:" + m.group(1).replace(",", "|") + ")", text)
    text = text.replace(r"\*", ".*")
    return re.compile("^" + text + r"(\[\d+\])*\$")


def clock_energy(instances, gated, registers):
    """Clock-pin internal power per register master at a full clock, from ungated registers whose data hold."""
    static = defaultdict(list)
    static_gated = defaultdict(list)
    for name in registers:
        cell, internal, switching = instances[name][:3]
        if switching == 0.0 and not CLOCK_DOMAIN_OTHER.match(name):
            (static_gated if name in gated else static)[cell].append(internal)
    energy = {cell: statistics.median(values) for cell, values in static.items()}
    evidence = {cell: (statistics.median(static[cell]), statistics.median(values), len(values))
                for cell, values in static_gated.items() if cell in static}
    fallback = energy.get("SDFHx1_ASAP7_75t_R")
    return energy, evidence, fallback


def family(name):
    name = re.sub(r"g_tester\[\d+\]", "g_tester[*]", re.sub(r"u_lane\d", "u_lane*", name))
    return re.sub(r"([^*])\[\d+\]$", r"\1[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--power", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    args = parser.parse_args()

    clocks, groups, gates, ports = read_log(args.log)
    instances = read_instances(args.power / "instances.tsv")
    leaves, gated = read_clock_tree(args.netlist, instances)
    registers = [name for name, row in instances.items() if REGISTER.match(row[0])]
    energy, evidence, fallback = clock_energy(instances, gated, registers)

    icgs = [row for row in instances.values() if ICG.match(row[0])]
    if len(icgs) != 15:
        raise Fault(f"{len(icgs)} clock gates in the table, 15 expected")
    icg_cost = statistics.median(row[1] + row[3] for row in icgs)

    # clock buffers whose leaves are all registers of one group
    owner = {}
    for row in groups:
        if row["name"].endswith("]") and not row["name"].endswith("*]"):
            continue
        regex = pattern(row["name"])
        for name in registers:
            if regex.match(name):
                owner.setdefault(name, row["name"])

    tree = defaultdict(float)
    tree_cells = defaultdict(int)
    for cell, found in leaves.items():
        names = {owner.get(leaf) for leaf in found}
        if found and len(names) == 1 and None not in names:
            (group,) = names
            tree[group] += instances[cell][4]
            tree_cells[group] += 1

    rows = []
    for row in groups:
        name = row["name"]
        parent = re.sub(r"\[\d+\]$", "", name) if re.search(r"[^*]\[\d+\]$", name) else name
        regex = pattern(parent)
        members = [n for n in registers if regex.match(n)]
        if not members:
            raise Fault(f"{name}: no register of the netlist matches")
        if parent != name:
            fraction = row["rtl_bits"] / sum(r["rtl_bits"] for r in groups
                                             if re.sub(r"\[\d+\]$", "", r["name"]) == parent and r["name"] != parent)
        else:
            fraction = 1.0
        present = sum(instances[n][4] for n in members) * fraction
        full_clock = sum(energy.get(instances[n][0], fallback) for n in members) * fraction
        bits = len(members) * fraction
        per_bit = name.endswith(", per bit")
        share = row["loads"] / (row["clocks"] * (row["rtl_bits"] if per_bit else 1))
        clock_share = 1.0 if row["clock"] == "clk" else gates[row["clock"]]
        own_tree = 0.0 if parent != name else tree[name]
        saving = full_clock * max(clock_share - share, 0.0) + own_tree * max(1.0 - share / clock_share, 0.0)
        rows.append(dict(row, bits=bits, share=share, clock_share=clock_share, present=present + own_tree,
                         tree=own_tree, tree_cells=tree_cells[name] if parent == name else 0,
                         saving=saving, net=saving - icg_cost, parent=parent, per_bit=per_bit))

    # lanes and testers together
    merged = {}
    for row in rows:
        key = family(row["name"])
        entry = merged.setdefault(key, dict(name=key, source=row["source"], clock=family(row["clock"]), bits=0.0,
                                            weighted=0.0, clock_weighted=0.0, present=0.0, tree=0.0,
                                            tree_cells=0, saving=0.0, net=0.0, gates=0, reset=0,
                                            parent=family(row["parent"]), per_bit=row["per_bit"]))
        entry["bits"] += row["bits"]
        entry["weighted"] += row["share"] * row["bits"]
        entry["clock_weighted"] += row["clock_share"] * row["bits"]
        for key_sum in ("present", "tree", "tree_cells", "saving", "net"):
            entry[key_sum] += row[key_sum]
        entry["gates"] += 1
        entry["reset"] = max(entry["reset"], row["reset"])

    print(f"lp measure: {clocks} clocks of clk at {PERIOD_S * 1e12:.0f} ps on the workload")
    print()
    print("clock-pin internal power at a full clock, per register, from ungated registers whose data hold")
    for cell in sorted(energy):
        print(f"  {cell:28s} {energy[cell] * 1e6:6.3f} uW")
    print("evidence: data-holding registers behind the existing gates against ungated ones")
    for cell, (ungated, behind, count) in sorted(evidence.items()):
        print(f"  {cell:28s} {behind * 1e6:6.3f} / {ungated * 1e6:6.3f} uW = {behind / ungated:.3f} ({count} registers)")
    shares = ", ".join(f"{name} {share:.3f}" for name, share in sorted(gates.items()) if "tester[0]" in name or "lane0" in name or "scan" in name)
    print(f"  measured enable shares: {shares}")
    print(f"clock gate cost: {icg_cost * 1e6:.3f} uW, median internal and leakage of the 15 existing gates")
    print()

    header = f"{'group':92s} {'clock':18s} {'bits':>6s} {'gates':>5s} {'reset':>5s} {'load':>6s} {'clock':>6s} " \
             f"{'present':>8s} {'tree':>7s} {'saving':>8s} {'net':>8s}"
    print(header)
    print(f"{'':92s} {'':18s} {'':>6s} {'':>5s} {'':>5s} {'share':>6s} {'share':>6s} {'uW':>8s} {'uW':>7s} {'uW':>8s} {'uW':>8s}")
    for entry in merged.values():
        share = entry["weighted"] / entry["bits"]
        clock_share = entry["clock_weighted"] / entry["bits"]
        entry["share"] = share
        entry["clock_share"] = clock_share
        clock = entry["clock"].replace("u_pair.g_tester[*].u_tester.", "tester ")
        print(f"{entry['name'][:92]:92s} {clock[:18]:18s} {entry['bits']:6.0f} {entry['gates']:5d} {entry['reset']:5d} "
              f"{share:6.3f} {clock_share:6.3f} {entry['present'] * 1e6:8.1f} {entry['tree'] * 1e6:7.1f} "
              f"{entry['saving'] * 1e6:8.1f} {entry['net'] * 1e6:8.1f}")
    print()

    # choice between one gate per group and one per position
    chosen = []
    by_parent = defaultdict(list)
    for entry in merged.values():
        by_parent[entry["parent"]].append(entry)
    for parent, entries in by_parent.items():
        whole = [e for e in entries if e["name"] == parent and not e["per_bit"]]
        parts = [e for e in entries if e["name"] != parent and not e["per_bit"]]
        options = []
        if whole:
            options.append(whole)
        if parts:
            options.append(parts)
        if not options:
            continue
        best = max(options, key=lambda option: sum(e["net"] for e in option))
        for entry in best:
            if PORT_GROUPS.search(entry["name"]) or entry["share"] >= LOAD_LIMIT or entry["net"] <= 0:
                continue
            if entry["share"] >= entry["clock_share"] - 1e-9:
                continue
            chosen.append(entry)

    print(f"groups to gate (load share below {LOAD_LIMIT:.0%}, net saving above 0, no port registers)")
    total_saving = 0.0
    total_gates = 0
    for entry in chosen:
        total_saving += entry["net"]
        total_gates += entry["gates"]
        print(f"  {entry['name']:92s} {entry['bits']:6.0f} bits {entry['gates']:3d} gates "
              f"load {entry['share']:.3f} net {entry['net'] * 1e6:7.1f} uW")
    print(f"  {total_gates} gates, net saving {total_saving * 1e3:.3f} mW")
    print()

    # register-file ports
    print(f"{'register file':40s} {'read':>6s} {'write':>6s} {'present':>8s} {'gated':>8s} {'saving':>8s} {'buffer':>7s}")
    print(f"{'':40s} {'duty':>6s} {'duty':>6s} {'mW':>8s} {'mW':>8s} {'mW':>8s} {'uW':>7s}")
    macro_now = macro_lp = buffer_saving = 0.0
    for name, (read, write) in ports.items():
        cell, internal, switching, leakage, total = instances[name]
        gated_internal = internal - MACRO_PORT_W * ((1 - read) + (1 - write))
        lp = gated_internal + switching + leakage
        buffers = [cell_name for cell_name, found in leaves.items()
                   if found and all(leaf.startswith(name + ":") for leaf in found)]
        buffer_power = sum(instances[b][4] for b in buffers)
        buffer_saving += buffer_power * (1 - (read + write) / 2)
        macro_now += total
        macro_lp += lp
        print(f"{name:40s} {read:6.3f} {write:6.3f} {total * 1e3:8.3f} {lp * 1e3:8.3f} {(total - lp) * 1e3:8.3f} "
              f"{buffer_power * 1e6:7.1f}")
    port_gates = 2 * len(ports)
    print(f"each port's clock pin at a full clock: {MACRO_PORT_W * 1e3:.3f} mW")
    print()

    standard_now = sum(row[4] for row in instances.values() if row[0] not in MACROS)
    standard_lp = standard_now - total_saving - buffer_saving + port_gates * icg_cost
    assumed = len(ports) * MACRO_ASSUMED_W
    print("expected lp figures on the workload, mW")
    print(f"  standard cells without register files  now {standard_now * 1e3:7.3f}  lp {standard_lp * 1e3:7.3f}"
          f"  ({total_gates} group gates, {port_gates} port gates at {icg_cost * 1e6:.2f} uW,"
          f" register-file clock buffers {buffer_saving * 1e3:.3f} less)")
    print(f"  register files, Liberty                now {macro_now * 1e3:7.3f}  lp {macro_lp * 1e3:7.3f}")
    print(f"  register files with the assumed 1.4 mW now {(macro_now + assumed) * 1e3:7.3f}  lp {(macro_lp + assumed) * 1e3:7.3f}")
    print(f"  power_mw                               now {(standard_now + macro_now + assumed) * 1e3:7.3f}"
          f"  lp {(standard_lp + macro_lp + assumed) * 1e3:7.3f}")
    ungated = energy.get("SDFHx1_ASAP7_75t_R", fallback)
    print("fewest bits behind one gate worth gating, SDFHx1_ASAP7_75t_R on clk, clock buffers not counted")
    for share in (0.0, 0.1, 0.25, 0.5):
        print(f"  load share {share:4.2f}: {math.floor(icg_cost / (ungated * (1 - share))) + 1} bits")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"power_table: FAIL {fault}", file=sys.stderr)
        sys.exit(2)
