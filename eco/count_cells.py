import argparse
import fnmatch
import re
import sys

VT_SUFFIX = re.compile(r"_(L|R|SL)$")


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


def main():
    parser = argparse.ArgumentParser(description="Count the cells that the ECO rounds touched against the base.")
    parser.add_argument("--base", required=True, help="DEF of the frozen base")
    parser.add_argument("--eco", required=True, help="DEF of the last ECO round")
    parser.add_argument("--limit-pct", type=float, required=True, help="most cells touched, in percent of the base's")
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_*"], help="masters that must not change or move")
    parser.add_argument("--physical", nargs="*", default=["FILLER*", "DECAP*", "TAPCELL*"],
                        help="physical-only masters, left out of the count")
    parser.add_argument("--list", help="file that gets each touched cell with its kind")
    args = parser.parse_args()

    def physical(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.physical)

    def macro(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.macros)

    base = {name: cell for name, cell in components(args.base).items() if not physical(cell[0])}
    eco = {name: cell for name, cell in components(args.eco).items() if not physical(cell[0])}

    kinds = {"resized": [], "vt_swapped": [], "moved": [], "added": [], "removed": []}
    macro_faults = []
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
    kinds["added"] = [name for name in eco if name not in base]

    touched = set()
    for names in kinds.values():
        touched.update(names)
    share = 100.0 * len(touched) / len(base)

    print("%-12s %7s" % ("kind", "cells"))
    for kind, names in kinds.items():
        print("%-12s %7d" % (kind, len(names)))
    print("%-12s %7d of %d base cells, %.2f %%" % ("touched", len(touched), len(base), share))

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
