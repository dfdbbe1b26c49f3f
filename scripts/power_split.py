#!/usr/bin/env python3
"""Split the power of sign-off's instance table by group of cells and by kind."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUPS = ("register files", "registers", "clock tree", "other logic")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


class Fault(Exception):
    pass


def read_groups(path):
    if not path.is_file():
        raise Fault(f"{path}: missing")
    text = path.read_text()
    groups = {"clock": set(), "sequential": set()}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups.setdefault(group, set()).add(name)
    if not groups["clock"] or not groups["sequential"] or "SCRIPT FINISHED" not in text:
        raise Fault(f"{path}: no GROUP clock or GROUP sequential lines, or the session did not finish")
    return groups


def classify(name, cell, macros, groups):
    if cell in macros:
        return "register files"
    if not STANDARD_CELL.match(cell):
        return None
    if PHYSICAL.match(cell):
        return "physical"
    if name in groups["clock"]:
        return "clock tree"
    if name in groups["sequential"]:
        return "registers"
    if REGISTER.match(cell):
        return None
    return "other logic"


def split(folder, macros):
    groups = read_groups(folder / "clocks.log")
    path = folder / "instances.tsv"
    if not path.is_file():
        raise Fault(f"{path}: missing")
    table = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS + ("physical",)}
    seen = set()

    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if missing := [column for column in COLUMNS if column not in header]:
            raise Fault(f"{path} line 1: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]

        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Fault(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            name, cell, *text = (fields[i] for i in index)
            try:
                watts = [float(value) for value in text]
            except ValueError:
                raise Fault(f"{path} line {number}: a power that is not a number") from None
            if not all(math.isfinite(value) for value in watts):
                raise Fault(f"{path} line {number}: a power that is not finite")
            group = classify(name, cell, macros, groups)
            if group is None:
                raise Fault(f"{path} line {number}: cannot classify {name} ({cell})")
            seen.add(name)
            table[group][0] += 1
            for kind, value in enumerate(watts, 1):
                table[group][kind] += value * 1e3

    # a truncated table loses whole lines, so its short rows alone do not show it
    if lost := sorted((groups["clock"] | groups["sequential"]) - seen):
        raise Fault(f"{path}: {len(lost)} instances named in clocks.log are missing, e.g. {lost[0]}")
    if empty := [group for group in GROUPS if not table[group][0]]:
        raise Fault(f"{path}: no instance in {', '.join(empty)}")
    return table


def report_power(folder):
    path = folder.parent / "report.json"
    try:
        value = json.loads(path.read_text())["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError):
        return f"report's power_mw: not found in {path}"
    return f"report's power_mw: {value:.3f} (sign-off's own figure, not compared)"


def show(folder, table):
    rows = list(GROUPS) + (["physical"] if table["physical"][4] else [])
    total = [sum(table[group][kind] for group in rows) for kind in range(5)]
    lines = [f"{folder.parent.name}, {folder / 'instances.tsv'}, mW", "",
             f"{'group':<16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}"]
    for group in rows:
        cells, *values = table[group]
        label = "fill, decap, tap" if group == "physical" else group
        lines.append(f"{label:<16} {cells:>7} " + " ".join(f"{value:>9.3f}" for value in values)
                     + f" {100 * values[3] / total[4]:>5.1f}%")
    lines.append(f"{'table total':<16} {total[0]:>7} " + " ".join(f"{value:>9.3f}" for value in total[1:]))
    if "physical" not in rows:
        lines.append(f"fill, decap and tap cells: {table['physical'][0]}, no power in the table")
    lines.append(report_power(folder))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, metavar="POWER_FOLDER")
    parser.add_argument("--macros", required=True, help="register-file masters, comma-separated")
    parser.add_argument("--max-cells-mw", type=float,
                        help="bound on the standard cells without the register files, in mW")
    args = parser.parse_args()

    try:
        tables = [(folder, split(folder, set(args.macros.split(",")))) for folder in args.folders]
    except (Fault, OSError, UnicodeDecodeError) as error:
        print(f"power_split: FAIL {error}", file=sys.stderr)
        return 2
    print("\n\n".join(show(folder, table) for folder, table in tables))
    if args.max_cells_mw is None:
        return 0

    over = []
    print()
    for folder, table in tables:
        cells = sum(table[group][4] for group in GROUPS if group != "register files")
        verdict = "over" if cells > args.max_cells_mw else "within"
        print(f"{folder.parent.name}: standard cells without register files {cells:.3f} mW, "
              f"{verdict} {args.max_cells_mw:.3f} mW")
        if cells > args.max_cells_mw:
            over.append(folder.parent.name)
    if over:
        print(f"power_split: FAIL {', '.join(over)} above {args.max_cells_mw:.3f} mW", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
