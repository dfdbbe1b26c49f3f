#!/usr/bin/env python3
"""Hold the share of SLVT cells in the final netlist to the specification's limit."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        print(f"FAIL SLVT share: {error}")
        return 1

    # instances, one statement each
    counts = Counter()
    macros = Counter()
    physical = 0
    modules = 0
    unread = []
    for statement in re.sub(r"//[^\n]*", "", text).split(";"):
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            modules += words[:1] == ["module"]
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match:
            unread.append(" ".join(words)[:60])
            continue
        cell = match.group(1)
        vt = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell)
        if cell in args.macros:
            macros[cell] += 1
        elif PHYSICAL.match(cell):
            physical += 1
        elif vt:
            counts[VT_NAMES[vt.group(1)]] += 1
        else:
            unread.append(cell)

    total = sum(counts.values())
    if modules != 1 or unread or total == 0:
        print(f"FAIL SLVT share: {modules} modules, {total} cells, {len(unread)} statements not read "
              f"({' '.join(unread[:3])})")
        return 1

    print(f"{'Vt':6} {'cells':>7} {'share':>7}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        if vt != "SRAM" or counts[vt]:
            print(f"{vt:6} {counts[vt]:7d} {100 * counts[vt] / total:6.1f}%")
    print(f"{'total':6} {total:7d}   (not counted: {sum(macros.values())} macros, {physical} physical cells)")

    share = 100 * counts["SLVT"] / total
    figures = f"{counts['SLVT']} of {total} cells are SLVT, {share:.1f}%, limit {args.limit_pct:g}%"
    if share > args.limit_pct:
        print(f"FAIL SLVT share: {figures}")
        return 1
    print(f"PASS SLVT share: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
