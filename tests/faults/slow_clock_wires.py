#!/usr/bin/env python3
"""Deliberate test bug: the clock tree's wires get three times their extracted resistance and capacitance."""
import re
import sys
from pathlib import Path

FACTOR = 3.0

path = Path(sys.argv[1])
lines = path.read_text().splitlines(keepends=True)
clock_ids = set()
in_map = False
for line in lines:
    if line.startswith("*NAME_MAP"):
        in_map = True
    elif in_map and line.startswith("*"):
        key, _, name = line.strip().partition(" ")
        if name.startswith("clknet"):
            clock_ids.add(key)
    elif in_map and line.strip() and not line.startswith("*"):
        break

scaled = 0
in_clock_net = False
section = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        words = line.split()
        in_clock_net = words[1] in clock_ids
        if in_clock_net:
            lines[number] = f"*D_NET {words[1]} {float(words[2]) * FACTOR:g}\n"
            scaled += 1
    elif line.startswith("*END"):
        in_clock_net = False
    elif line.startswith(("*CAP", "*RES", "*CONN")):
        section = line.strip()
    elif in_clock_net and section in ("*CAP", "*RES") and re.match(r"^\d+ ", line):
        words = line.split()
        words[-1] = f"{float(words[-1]) * FACTOR:g}"
        lines[number] = " ".join(words) + "\n"

path.write_text("".join(lines))
print(f"{scaled} clock nets scaled by {FACTOR:g} in {path}")
