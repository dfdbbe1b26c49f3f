import argparse
import collections
import fnmatch
import hashlib
import re
import sys

VT_SUFFIX = re.compile(r"_(L|R|SL)$")
PROPERTY = re.compile(r"[()]|\s\+\s")
USE = re.compile(r"\+\s+USE\s+(\w+)")
WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")
SUPPLY_USES = ("POWER", "GROUND")


def components(path):
    """Map each component of a DEF to its master, placement status, location and orientation."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    body = text[text.index(";", start) + 1:end]
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                if word == "UNPLACED":
                    place = (word,)
                else:
                    place = (word, words[index + 2], words[index + 3], words[index + 5])
                break
        cells[name] = (master, place)
    return cells


def section(text, name):
    """Body of a DEF section, the statements between its header and its END line."""
    start = text.find("\n%s " % name)
    if start < 0:
        return ""
    end = text.index("\nEND %s" % name, start)
    return text[text.index(";", start) + 1:end]


def nets(path, routing=False):
    """Map each signal net of a DEF to its (instance, pin) pairs and, if asked, to a digest of its wiring.

    Supply nets, those of SPECIALNETS and those that NETS marks as power or
    ground, are left out. Port pins ( PIN name ) are not cells' pins and are
    left out too."""
    with open(path) as handle:
        text = handle.read()
    supply = set(re.findall(r"^\s*-\s+(\S+)", section(text, "SPECIALNETS"), re.M))
    pins = {}
    wiring = {}
    for statement in section(text, "NETS").split(";"):
        # The pins end at the first + outside parentheses; one inside, as in
        # ( inst pin + SYNTHESIZED ), belongs to the pin.
        split = len(statement)
        depth = 0
        for mark in PROPERTY.finditer(statement):
            if mark.group() == "(":
                depth += 1
            elif mark.group() == ")":
                depth -= 1
            elif depth == 0:
                split = mark.start()
                break
        header, properties = statement[:split], statement[split:]
        words = header.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        use = USE.search(properties)
        if name in supply or (use and use.group(1) in SUPPLY_USES):
            continue
        pairs = []
        group = None
        for word in words[2:]:
            if word == "(":
                group = []
            elif word == ")":
                if group and group[0] == "MUSTJOIN":
                    group = group[1:]
                if group and len(group) >= 2 and group[0] not in ("PIN", "*"):
                    pairs.append((group[0], group[1]))
                group = None
            elif group is not None:
                group.append(word)
        pins[name] = pairs
        if routing:
            wires = WIRING.search(properties)
            text_of_wires = " ".join(properties[wires.start():].split()) if wires else ""
            wiring[name] = hashlib.sha1(text_of_wires.encode()).hexdigest()
    return pins, wiring


def connections(net_pins, cells):
    """Map each cell of cells to its pins and the net on each."""
    result = {}
    for net, pairs in net_pins.items():
        for instance, pin in pairs:
            if instance in cells:
                result.setdefault(instance, {})[pin] = net
    return result


def main():
    parser = argparse.ArgumentParser(description="Count the cells that the ECO rounds touched against the base.")
    parser.add_argument("--base", required=True, help="DEF of the frozen base")
    parser.add_argument("--eco", required=True, help="DEF of the last ECO round")
    parser.add_argument("--limit-pct", type=float, required=True, help="most cells touched, in percent of the base's")
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_*"], help="masters that must not change or move")
    parser.add_argument("--physical", nargs="*", default=["FILLER*", "DECAP*", "TAPCELL*"],
                        help="physical-only masters, left out of the count")
    parser.add_argument("--list", help="file that gets each touched cell with its kind")
    parser.add_argument("--nets-rerouted", action="store_true",
                        help="also count the signal nets whose wiring changed, or that are new or gone")
    parser.add_argument("--spares", action="append", default=[], metavar="PATTERN",
                        help="instance names of spare cells; prints how many of the base's were used, by master")
    args = parser.parse_args()

    def physical(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.physical)

    def macro(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.macros)

    base = {name: cell for name, cell in components(args.base).items() if not physical(cell[0])}
    eco = {name: cell for name, cell in components(args.eco).items() if not physical(cell[0])}

    base_nets, base_wiring = nets(args.base, args.nets_rerouted)
    eco_nets, eco_wiring = nets(args.eco, args.nets_rerouted)
    base_pins = connections(base_nets, base)
    eco_pins = connections(eco_nets, eco)

    def spare(name):
        return any(fnmatch.fnmatch(name, pattern) for pattern in args.spares)

    kinds = {"resized": [], "vt_swapped": [], "moved": [], "added": [], "removed": [], "reconnected": []}
    macro_faults = []
    rewired = set()
    for name, (master, place) in base.items():
        if name not in eco:
            kinds["removed"].append(name)
            if macro(master):
                macro_faults.append(name)
            continue
        eco_master, eco_place = eco[name]
        if eco_master != master:
            same_function = VT_SUFFIX.sub("", eco_master) == VT_SUFFIX.sub("", master)
            kinds["vt_swapped" if same_function else "resized"].append(name)
        if eco_place != place:
            kinds["moved"].append(name)
        if macro(master) and (eco_master != master or eco_place != place):
            macro_faults.append(name)
        # A pin on another net, or connected or left open, is a change; net
        # names are kept by the rounds, so a pin on a new net is one too. A
        # spare cell of the base that is put to use counts here, not as added.
        if base_pins.get(name, {}) != eco_pins.get(name, {}):
            rewired.add(name)
            if eco_master == master and eco_place == place:
                kinds["reconnected"].append(name)
    kinds["added"] = [name for name in eco if name not in base]

    touched = set()
    for names in kinds.values():
        touched.update(names)
    share = 100.0 * len(touched) / len(base)

    print("%-12s %7s" % ("kind", "cells"))
    for kind, names in kinds.items():
        print("%-12s %7d" % (kind, len(names)))
    print("%-12s %7d of %d base cells, %.2f %%" % ("touched", len(touched), len(base), share))

    if args.nets_rerouted:
        changed = sum(1 for net in base_wiring if net in eco_wiring and base_wiring[net] != eco_wiring[net])
        new_nets = sum(1 for net in eco_wiring if net not in base_wiring)
        gone = sum(1 for net in base_wiring if net not in eco_wiring)
        print("%-12s %7d of %d base nets (wiring changed %d, new %d, gone %d)"
              % ("nets_rerouted", changed + new_nets + gone, len(base_wiring), changed, new_nets, gone))

    if args.spares:
        spares = collections.Counter(base[name][0] for name in base if spare(name))
        used = collections.Counter(base[name][0] for name in rewired if spare(name))
        added = sum(1 for name in kinds["added"] if spare(name))
        print("%-12s %7d of %d spare cells of the base (connections changed); %d new cells match, counted as added"
              % ("spares_used", sum(used.values()), sum(spares.values()), added))
        for master in sorted(spares):
            print("  %-30s %7d of %d" % (master, used[master], spares[master]))

    if args.list:
        with open(args.list, "w") as handle:
            for kind, names in kinds.items():
                for name in sorted(names):
                    handle.write("%s %s\n" % (kind, name))

    failed = False
    for name in macro_faults:
        print("FAIL macro %s changed or moved" % name)
        failed = True
    if share > args.limit_pct:
        print("FAIL touched cells: %.2f %% of the base's cells, limit %g %%" % (share, args.limit_pct))
        failed = True
    if failed:
        return 1
    print("PASS touched cells: %.2f %% of the base's cells, limit %g %%" % (share, args.limit_pct))
    return 0


if __name__ == "__main__":
    sys.exit(main())
