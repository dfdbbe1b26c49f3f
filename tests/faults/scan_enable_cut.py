#!/usr/bin/env python3
"""Deliberate test bug: one scan flip-flop of the final netlist has its scan enable tied low."""
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
match = re.search(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\([^;]*?\.SE\(([^()]*)\)", text, re.M | re.S)
if not match:
    sys.exit(f"no scan flip-flop in {path}")
start, end = match.span(2)
path.write_text(text[:start] + "1'b0" + text[end:])
name = match.group(1).strip().lstrip("\\")
print(f"scan enable of {name} tied low in {path}")
