#!/usr/bin/env python3
"""Nets whose routed wires cross each track store of a DEF, by bundle and layer."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STORE = re.compile(r"^u_pair\.u_store(\d)\.u_ram$")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# bundles by instance name, first match wins
BUNDLES = [
    ("testers", re.compile(r"^u_pair\.g_tester\[")),
    ("ring", re.compile(r"^u_pair\.u_ring\.")),
    ("store logic", re.compile(r"^u_pair\.u_store\d\.")),
    ("sequencer and crossbar", re.compile(r"^u_pair\.")),
    ("halo links", re.compile(r"^u_scan\.halo_")),
    ("window scan", re.compile(r"^u_scan\.")),
    ("lanes and histogram", re.compile(r"^u_lane\d\.")),
    ("frame and decision", re.compile(r"^u_(frame|decision)\.")),
    ("registers and reset", re.compile(r"^u_(apb|cfg|rst_\w+)\.")),
]
PORT_BUNDLES = [
    ("halo links", re.compile(r"^halo_")),
    ("track inputs", re.compile(r"^trk_")),
    ("ports", re.compile(r"")),
]
STORE_PINS = [
    ("store read data", re.compile(r"^rdata_out")),
    ("store write data", re.compile(r"^(wdata_in|wmask_in)")),
    ("store address and enables", re.compile(r"^(raddr_in|waddr_in|ren_in|wen_in)")),
]
# a net with several bundles is counted under the first of these it has
MAIN_BUNDLES = ["store write data", "store read data", "store address and enables", "clock", "testers", "ring",
                "halo links", "window scan", "sequencer and crossbar", "lanes and histogram"]

# Buffers that the layout adds carry no unit in their names, so a net is
# followed through them to the units at its ends. Top-level logic is a
# bundle of its own.
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


def fail(text):
    sys.exit(f"FAIL store_crossings: {text}")


def parse_points(tokens, where):
    # one ROUTED or NEW path: layer, points and via names
    layer = tokens[0]
    points = []
    index = 1
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"unparsed point in {where}: {' '.join(values)}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
        else:
            index += 1
    return layer, points


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    for statement in section.group(1).split(";")[:-1]:
        match = re.match(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed component in {path}: {' '.join(statement.split())[:120]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)

    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS in {path}")
    for statement in section.group(1).split(";")[:-1]:
        match = re.match(r"^\s*- (\S+)(.*)$", statement, re.S)
        if not match:
            fail(f"unparsed net in {path}: {' '.join(statement.split())[:120]}")
        name = match.group(1).replace("\\", "")
        body = match.group(2)
        head = re.split(r"\+ (ROUTED|USE|SOURCE|WEIGHT|NONDEFAULTRULE)", body)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        use = re.search(r"\+ USE (\w+)", body)
        paths = []
        routed = body.split("+ ROUTED", 1)
        if len(routed) == 2:
            wiring = re.split(r"\+ (?!ROUTED|NEW)", routed[1])[0]
            for part in re.split(r"\bNEW\b", wiring):
                tokens = part.replace("(", " ( ").replace(")", " ) ").split()
                if tokens:
                    paths.append(parse_points(tokens, name))
        nets[name] = (pins, use.group(1) if use else "SIGNAL", paths)
    return units, components, nets


def macro_size(lef, master):
    name = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif name == master and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    fail(f"no size of {master} in {lef}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="LEF of fakeregfile_64x64")
    parser.add_argument("--nets", help="write store, layer, bundle and net of every crossing here")
    args = parser.parse_args()

    units, components, nets = read_def(args.def_file)
    stores = {}
    for name, (master, x, y, orient) in components.items():
        match = STORE.match(name)
        if match:
            width, height = macro_size(args.lef, master)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            stores[int(match.group(1))] = (x, y, x + round(width * units), y + round(height * units))
    if sorted(stores) != [0, 1, 2, 3]:
        fail(f"track stores found: {sorted(stores)}")

    # nets of each instance, for following added cells
    inst_nets = defaultdict(list)
    for net, (pins, use, _) in nets.items():
        for inst, _pin in pins:
            inst_nets[inst].append(net)

    def bundles_of(net, seen_insts, depth):
        found = set()
        for inst, pin in nets[net][0]:
            if inst == "PIN":
                found.add(next(label for label, rule in PORT_BUNDLES if rule.search(pin)))
                continue
            if STORE.match(inst):
                label = next((label for label, rule in STORE_PINS if rule.search(pin)), None)
                if label is None:
                    fail(f"unknown store pin {inst} {pin}")
                found.add(label)
                continue
            label = next((label for label, rule in BUNDLES if rule.search(inst)), None)
            if label:
                found.add(label)
            elif "." not in inst and not BUFFER.match(components[inst][0]):
                found.add("spare cells" if inst.startswith("spare_") else "top-level logic")
            elif "." not in inst:
                if inst in seen_insts or depth > 40:
                    continue
                seen_insts.add(inst)
                for other in inst_nets[inst]:
                    if other != net and nets[other][1] == "SIGNAL":
                        found |= bundles_of(other, seen_insts, depth + 1)
            else:
                fail(f"no bundle for {inst}")
        return found

    counts = defaultdict(lambda: defaultdict(int))
    main_counts = defaultdict(lambda: defaultdict(int))
    listing = []
    for net, (pins, use, paths) in nets.items():
        if use in ("POWER", "GROUND"):
            continue
        crossed = defaultdict(set)
        for layer, points in paths:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                for store, (left, bottom, right, top) in stores.items():
                    if (min(x0, x1) < right and max(x0, x1) > left
                            and min(y0, y1) < top and max(y0, y1) > bottom):
                        crossed[store].add(layer)
        if not crossed:
            continue
        if use == "CLOCK":
            bundle = "clock"
        else:
            labels = bundles_of(net, set(), 0)
            store_labels = sorted(label for label in labels if label.startswith("store "))
            bundle = " + ".join(store_labels + sorted(labels - set(store_labels))) or "unknown"
        parts = bundle.split(" + ")
        main_bundle = next((label for label in MAIN_BUNDLES if label in parts), "other")
        for store, layers in crossed.items():
            for layer in layers:
                counts[store][(bundle, layer)] += 1
                main_counts[store][(main_bundle, layer)] += 1
                listing.append(f"{store} {layer} {bundle.replace(' ', '_')} {net}")

    print("nets over each store by main bundle and layer")
    print(f"  {'store':5} {'bundle':28} " + " ".join(f"{layer:>4}" for layer in LAYERS))
    for store in sorted(stores):
        for bundle in MAIN_BUNDLES + ["other"]:
            numbers = [main_counts[store].get((bundle, layer), 0) for layer in LAYERS]
            if any(numbers):
                print(f"  {store:5d} {bundle:28} " + " ".join(f"{number:4d}" for number in numbers))
    print()

    for store in sorted(stores):
        left, bottom, right, top = stores[store]
        print(f"track store {store} at ({left / units:.2f}, {bottom / units:.2f}) to "
              f"({right / units:.2f}, {top / units:.2f}) um")
        rows = defaultdict(dict)
        for (bundle, layer), number in counts[store].items():
            rows[bundle][layer] = number
        print(f"  {'bundle':64} " + " ".join(f"{layer:>4}" for layer in LAYERS))
        for bundle in sorted(rows, key=lambda b: -sum(rows[b].values())):
            print(f"  {bundle[:64]:64} " + " ".join(f"{rows[bundle].get(layer, 0):4d}" for layer in LAYERS))
        totals = [sum(rows[b].get(layer, 0) for b in rows) for layer in LAYERS]
        print(f"  {'all nets':64} " + " ".join(f"{number:4d}" for number in totals))
        print()

    if args.nets:
        Path(args.nets).write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
