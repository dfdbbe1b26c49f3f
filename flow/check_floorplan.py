#!/usr/bin/env python3
"""Hold the routed design and the flow settings to the floorplan and scan targets."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from floorplan import MACRO_X_GRID, add_outline_options, lef_sizes  # noqa: E402

UTILIZATION = (0.62, 0.64)
CORE_TOLERANCE_UM = 0.3
ASPECT = (1.38, 1.42)
CLOCK_CENTRE_UM = 2.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
NORTH_SOUTH_LAYERS = {"M5", "M7"}
EAST_WEST_LAYERS = {"M4", "M6"}
CLK_CHAINS = 16
CHAIN_SPREAD = 0.05


class Check:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def __call__(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
    return directions


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def def_sections(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [item.strip() for item in match.group(1).split(";")] if match else []

    components = {}
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    for item in section("PINS"):
        name = re.match(r"-\s+(\S+)", item)
        layer = re.search(r"LAYER\s+(\S+)", item)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (layer.group(1) if layer else None,
                                                     int(place.group(1)) / units, int(place.group(2)) / units)

    nets = {}
    for item in section("NETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        body = match.group(2).split("+ ROUTED")[0]
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                                  for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
    site_height = 0.27
    core = (min(int(x) for x, _, _, _ in rows) / units,
            min(int(y) for _, y, _, _ in rows) / units,
            max(int(x) + int(count) * int(step) for x, _, count, step in rows) / units,
            max(int(y) for _, y, _, _ in rows) / units + site_height)
    signal_nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    wires = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", signal_nets.group(1))) if signal_nets else set()
    return [v / units for v in die], core, components, pins, nets, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--reset-registers", required=True,
                        help="registers known after a reset, one name a line")
    add_outline_options(parser)
    args = parser.parse_args()
    core_wanted = tuple(args.core)

    check = Check()
    sizes = lef_sizes(args.lef)
    directions = lef_pins(args.lef)
    settings = read_make_settings(args.config)
    die, core, components, pins, nets, wires = def_sections(args.def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # outline
    macros = {name: c for name, c in components.items() if c[0].startswith("fakeregfile")}
    core_x0, core_y0 = core[0], core[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check(abs(core_width - core_wanted[0]) < CORE_TOLERANCE_UM and abs(core_height - core_wanted[1]) < CORE_TOLERANCE_UM,
          f"core {core_width:.2f} x {core_height:.2f} um, the fixed outline of {core_wanted[0]} x {core_wanted[1]} um")
    aspect = die_width / die_height
    check(ASPECT[0] <= aspect <= ASPECT[1], f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f} east-west")

    # Utilization counts cells, taps and macros over the core, fill and decap
    # aside, as sign-off does.
    placed = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                 if not c[0].startswith(("FILLER", "DECAP")))
    utilization = placed / (core_width * core_height)
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1], f"utilization {100 * utilization:.1f}% (63% wanted)")
    outside = [n for n, c in components.items() if c[0] in sizes and not (
        core_x0 - 1e-3 <= c[1] and c[1] + sizes[c[0]][0] <= core[2] + 1e-3
        and core_y0 - 1e-3 <= c[2] and c[2] + sizes[c[0]][1] <= core[3] + 1e-3)]
    check(not outside, f"every cell inside the core ({len(outside)} outside)")

    # macros
    hist = {n: c for n, c in macros.items() if c[0] == "fakeregfile_32x46"}
    stores = {n: c for n, c in macros.items() if c[0] == "fakeregfile_64x64"}
    check(len(hist) == 16 and len(stores) == 4, f"{len(hist)} histogram and {len(stores)} track-store macros")
    check(len({c[2] for c in hist.values()}) == 1, "histogram macros in one row")
    quarter = core_width / 4
    misplaced = [n for n, c in hist.items()
                 if int((c[1] + sizes[c[0]][0] / 2 - core_x0) // quarter) != int(re.search(r"u_lane(\d+)", n).group(1))]
    check(not misplaced, f"histogram macros under their lanes ({len(misplaced)} elsewhere)")
    # Each channel keeps its slot's width less both macros and margins, give
    # or take the macro grid.
    channel_min = core_width / 8 - 2 * sizes["fakeregfile_32x46"][0] - 2 * args.slot_margin - MACRO_X_GRID
    channels = []
    for lane in range(4):
        for bank in range(2):
            pair = sorted(c for n, c in hist.items() if re.search(rf"u_lane{lane}\..*u_ram_b{bank}_", n))
            if len(pair) == 2:
                channels.append(pair[1][1] - (pair[0][1] + sizes[pair[0][0]][0]))
    check(len(channels) == 8 and min(channels) >= channel_min,
          f"8 histogram channels of {min(channels, default=0):.2f} um or more ({channel_min:.2f} um wanted)")
    hist_y = min(c[2] for c in hist.values()) if hist else 0
    check(all(c[2] + sizes[c[0]][1] < hist_y for c in stores.values()),
          "track stores in the band below the histogram row")
    centre = core_x0 + core_width / 2
    west = sum(1 for c in stores.values() if c[1] + sizes[c[0]][0] <= centre)
    check(west == 2 and len(stores) - west == 2, "two track stores each side of the window logic")

    # Pins are all on the west edge in R0, so MY faces east. Each macro must face
    # a partner across a channel, never a macro's back. Stores at the side edges
    # stand flush with the core edge and face the logic instead.
    def pin_edge(c):
        width = sizes[c[0]][0]
        return (c[1] + width, "east") if c[3] in ("FN", "MY") else (c[1], "west")

    facing = 0
    paired = macros
    if args.stores == "edges":
        paired = hist
        inward = 0
        for name, c in stores.items():
            x, side = pin_edge(c)
            flush_west = abs(c[1] - core_x0) < 1e-3
            flush_east = core[2] - (c[1] + sizes[c[0]][0]) < MACRO_X_GRID
            inward += (side == "east" and flush_west) or (side == "west" and flush_east)
        check(inward == len(stores), f"track stores at the side edges, pin edges facing the logic ({inward} of {len(stores)})")
    for name, c in paired.items():
        x, side = pin_edge(c)
        partners = [o for n, o in macros.items() if n != name and o[2] == c[2]]
        if side == "east":
            ahead = [o for o in partners if o[1] >= x]
            nearest = min(ahead, key=lambda o: o[1], default=None)
            ok = nearest is not None and pin_edge(nearest)[1] == "west"
        else:
            ahead = [o for o in partners if o[1] + sizes[o[0]][0] <= x]
            nearest = max(ahead, key=lambda o: o[1], default=None)
            ok = nearest is not None and pin_edge(nearest)[1] == "east"
        facing += ok
    check(facing == len(paired), f"macro pin edges face a partner across a channel ({facing} of {len(paired)})")

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    intruders = 0
    boxes = [(c[1] - halo_x, c[2] - halo_y, c[1] + sizes[c[0]][0] + halo_x, c[2] + sizes[c[0]][1] + halo_y)
             for c in macros.values()]
    for name, c in components.items():
        if c[0].startswith("fakeregfile") or c[0] not in sizes:
            continue
        x0, y0 = c[1], c[2]
        x1, y1 = x0 + sizes[c[0]][0], y0 + sizes[c[0]][1]
        if any(x0 < b[2] - 1e-3 and x1 > b[0] + 1e-3 and y0 < b[3] - 1e-3 and y1 > b[1] + 1e-3 for b in boxes):
            intruders += 1
    check(intruders == 0, f"no cell inside a macro keep-out of {halo_x} x {halo_y} um ({intruders} found)")

    # pins
    def side(x, y):
        distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        return min(distances, key=distances.get)

    wrong = []
    for port, (layer, x, y) in pins.items():
        if port.startswith(("VDD", "VSS")):
            continue
        lane = re.match(r"trk_l(\d+)_", port)
        if port.startswith("trk_"):
            wanted = "north"
        elif port.startswith("halo_w_"):
            wanted = "west"
        elif port.startswith("halo_e_"):
            wanted = "east"
        else:
            wanted = "south"
        layers = NORTH_SOUTH_LAYERS if wanted in ("north", "south") else EAST_WEST_LAYERS
        ok = side(x, y) == wanted and layer in layers
        if lane:
            ok = ok and int((x - core_x0) // quarter) == int(lane.group(1))
        if port == "clk":
            ok = ok and abs(x - die_width / 2) <= CLOCK_CENTRE_UM
        if not ok:
            wrong.append(port)
    check(not wrong, f"{len(pins)} pins on their sides and layers ({len(wrong)} wrong: {' '.join(wrong[:5])})")

    # bundles in bit order along their edge, and the east halo edge mirrored
    if args.mirror_east:
        bundles = defaultdict(list)
        for port, (layer, x, y) in pins.items():
            match = re.match(r"(\w+)\[(\d+)\]$", port)
            if match:
                along = y if side(x, y) in ("west", "east") else x
                bundles[match.group(1)].append((int(match.group(2)), along))
        def ordered(bits):
            along = [b for b, _ in sorted(bits, key=lambda item: item[1])]
            return along in (sorted(along), sorted(along, reverse=True))

        unordered = [name for name, bits in bundles.items() if not ordered(bits)]
        check(not unordered, f"{len(bundles)} bundles each in bit order along its edge ({len(unordered)} not: "
              f"{' '.join(sorted(unordered)[:4])})")
        level = 0
        unlevel = []
        for port, (layer, x, y) in pins.items():
            if not port.startswith("halo_w_"):
                continue
            partner = "halo_e_" + ("out_" if "_in_" in port else "in_") + port.split("_", 3)[3]
            if partner not in pins or abs(pins[partner][2] - y) > 1e-3 or pins[partner][0] != layer:
                unlevel.append(port)
            else:
                level += 1
        check(level > 0 and not unlevel, f"{level} west halo pins level with their mirrored east pins, on the same "
              f"layer ({len(unlevel)} not: {' '.join(unlevel[:4])})")

    # routing layers
    check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
          f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    check(wires <= SIGNAL_LAYERS, f"signal wiring only on M1 to M7 ({' '.join(sorted(wires)) or 'not routed yet'})")

    # scan chains
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    for net, terminals in nets.items():
        for inst, pin in terminals:
            master = components.get(inst, (None,))[0] if inst != "PIN" else None
            direction = directions.get(master, {}).get(pin)
            if inst != "PIN" and direction == "OUTPUT":
                drivers[net] = (inst, pin)
            elif direction == "INPUT":
                inputs[inst].append(net)
            loads[(inst, pin)].append(net)

    def net_of(inst, pin):
        found = loads.get((inst, pin))
        return found[0] if found else None

    def clock_source(inst):
        net = net_of(inst, "CLK")
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for i, pin in nets[net] if i == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            gate = drivers[net][0]
            master = components[gate][0]
            net = net_of(gate, "CLK") if "CLK" in directions.get(master, {}) else net_of(gate, "A")
        return None

    scan_flops = {n for n, c in components.items() if c[0].startswith("SDF")}
    plain_flops = {n for n, c in components.items() if c[0].startswith("DFF")}
    domain = {n: clock_source(n) for n in scan_flops | plain_flops}
    # the flip-flop or port behind a net, through the buffers and inverters of repair
    def source(net):
        for _ in range(64):
            if net is None:
                return None
            if net not in drivers:
                ports = [pin for i, pin in nets[net] if i == "PIN"]
                return ports[0] if ports else None
            inst = drivers[net][0]
            if not re.match(r"(BUF|INV|HB)", components[inst][0]):
                return inst
            net = net_of(inst, "A")
        return None

    next_of = {}
    for flop in scan_flops:
        behind = source(net_of(flop, "SI"))
        if behind is not None:
            next_of[behind] = flop

    # a register of the other clock within a few gates before the D input
    def samples_other_domain(flop):
        level = [net_of(flop, "D")]
        for _ in range(4):
            following = []
            for net in level:
                if net not in drivers:
                    continue
                source = drivers[net][0]
                if source in domain:
                    if domain[source] != domain[flop]:
                        return True
                    continue
                following.extend(inputs[source])
            level = following
        return False

    chains = {}
    for port in sorted(p for p in pins if p.startswith("scan_in")):
        chain = []
        item = next_of.get(port)
        while item is not None and item not in chain:
            chain.append(item)
            item = next_of.get(item)
        chains[port] = chain
    stitched = {flop for chain in chains.values() for flop in chain}
    check(len(chains) == CLK_CHAINS + 1, f"{len(chains)} scan chains")
    check(stitched == scan_flops, f"{len(stitched)} of {len(scan_flops)} scan flip-flops on a chain")
    mixed = [p for p, chain in chains.items() if len({domain[f] for f in chain}) > 1]
    check(not mixed, f"no chain crosses a clock domain ({len(mixed)} do)")
    domains = [domain[chain[0]] for chain in chains.values() if chain]
    check(domains.count("clk") == CLK_CHAINS and domains.count("pclk") == 1,
          f"{domains.count('clk')} chains in clk and {domains.count('pclk')} in pclk")
    lengths = [len(chain) for chain in chains.values() if chain and domain[chain[0]] == "clk"]
    check(lengths and max(lengths) <= min(lengths) * (1 + CHAIN_SPREAD) + 1,
          f"clk chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops")
    known = set(Path(args.reset_registers).read_text().split())
    ends = 0
    for port, chain in chains.items():
        if not chain:
            continue
        last = chain[-1]
        out_port = port.replace("scan_in", "scan_out")
        out_net = next((net for net, terminals in nets.items() if ("PIN", out_port) in terminals), None)
        ends += source(out_net) == last and last in known and not samples_other_domain(last)
    check(ends == len(chains), "chains end at their scan outputs on a flip-flop known after reset, none on one "
          f"that samples the other clock ({ends} of {len(chains)})")
    resets = [n for n in plain_flops if not components[n][0].startswith("DFFASR")]
    check(not resets, f"{len(plain_flops)} plain flip-flops, all reset synchronizers ({len(resets)} others)")

    scan_enable = nets.get("scan_en", [])
    fanout = sum(1 for inst, _ in scan_enable if inst != "PIN")
    check(0 < fanout <= 64, f"scan_en drives a buffer tree ({fanout} loads on the port net)")

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
