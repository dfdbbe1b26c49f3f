#!/usr/bin/env python3
"""Write simulation models for the LVT and SLVT cells of a netlist around the kit's RVT models."""
import argparse
import re
import sys
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


def read_models(paths):
    """Port names and directions of each module in the model files, in header order."""
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                for port in names.replace(",", " ").split():
                    directions[port] = direction
            ports = [port.strip() for port in header.split(",") if port.strip()]
            if all(port in directions for port in ports):
                models[name] = [(port, directions[port]) for port in ports]
            else:
                models[name] = None
    return models


def netlist_cells(path):
    cells = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", Path(path).read_text(), re.M)
    return set(cells) - {"module"}


def wrapper(cell, twin, ports):
    names = ", ".join(port for port, _ in ports)
    lines = [f"module {cell} ({names});"]
    lines += [f"  {direction} {port};" for port, direction in ports]
    lines += [f"  {twin} rvt_cell (.*);", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        models = read_models(args.models)
        macros = set(read_models(args.macro_models))
        cells = netlist_cells(args.netlist)
    except OSError as error:
        print(f"FAIL cell models: {error}")
        return 1
    wrappers = []
    missing = []
    for cell in sorted(cells):
        if cell in models or cell in macros:
            continue
        twin = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if twin != cell and models.get(twin):
            wrappers.append(wrapper(cell, twin, models[twin]))
        else:
            missing.append(cell)
    if missing:
        print(f"FAIL cell models: no model for {len(missing)} cells ({' '.join(missing[:5])})")
        return 1

    Path(args.out).write_text("\n".join(wrappers))
    print(f"{len(wrappers)} LVT and SLVT cells modelled on their RVT twins in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
