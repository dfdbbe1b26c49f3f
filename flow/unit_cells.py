#!/usr/bin/env python3
"""Count the cells of a flat netlist by top-level unit."""
import re
import sys
from collections import Counter

instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

cells = Counter()
keywords = ("module", "input", "output", "wire", "assign", "endmodule")
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = instance.match(line)
        if not match or match.group(1) in keywords:
            continue
        name = match.group(2).lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        cells[unit] += 1

width = max(len(unit) for unit in cells)
for unit, count in sorted(cells.items()):
    print(f"{unit:<{width}} {count:>8}")
print(f"{'total':<{width}} {sum(cells.values()):>8}")
