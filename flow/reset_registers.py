#!/usr/bin/env python3
"""List the registers of a netlist that hold a known value after one clock edge in reset.

Both resets are asserted, test_mode and scan_en are 0, and every other input,
register and macro output is unknown. A register counts when its D input is
known and its clock runs, that is no clock gate on the way has an unknown or
low enable. Values follow the Liberty functions in three states.
"""
import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

HELD_INPUTS = {"rst_n": 0, "presetn": 0, "test_mode": 0, "scan_en": 0}
CLOCKS = ("clk", "pclk")
VT_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, keyword):
    """Name and body of each group of a Liberty keyword, at any depth."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1).strip().strip('"'), text[match.end():index]))
                    break
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_cells(paths):
    """Outputs, flip-flop and clock gate of each cell, by its name without the threshold suffix."""
    cells = {}
    for path in paths:
        for name, body in groups(read_text(path), "cell"):
            base = VT_SUFFIX.sub("", name)
            if base in cells:
                continue
            cell = {"outputs": {}, "ff": None, "gate": attribute(body, "clock_gating_integrated_cell")}
            for pin, pin_body in groups(body, "pin"):
                if attribute(pin_body, "direction") == "output":
                    cell["outputs"][pin] = attribute(pin_body, "function") or attribute(pin_body, "state_function")
            flops = groups(body, "ff")
            if flops:
                state = [word.strip() for word in flops[0][0].split(",")]
                ff = flops[0][1]
                cell["ff"] = {"state": state, "next": attribute(ff, "next_state"), "clock": attribute(ff, "clocked_on"),
                              "clear": attribute(ff, "clear"), "preset": attribute(ff, "preset")}
            cells[base] = cell
    return cells


class Expression:
    """A Liberty function, evaluated in three states (None is unknown)."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", text)
        self.position = 0

    def evaluate(self, values):
        self.position = 0
        self.values = values
        return self.sum()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def sum(self):
        value = self.xor()
        while self.peek() in ("+", "|"):
            self.position += 1
            other = self.xor()
            value = 1 if 1 in (value, other) else (0 if value == other == 0 else None)
        return value

    def xor(self):
        value = self.product()
        while self.peek() == "^":
            self.position += 1
            other = self.product()
            value = None if None in (value, other) else value ^ other
        return value

    def product(self):
        value = self.factor()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.position += 1
            other = self.factor()
            value = 0 if 0 in (value, other) else (1 if value == other == 1 else None)
        return value

    def factor(self):
        token = self.peek()
        self.position += 1
        if token == "!":
            value = self.factor()
            value = None if value is None else 1 - value
        elif token == "(":
            value = self.sum()
            self.position += 1
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = self.values.get(token)
        while self.peek() == "'":
            self.position += 1
            value = None if value is None else 1 - value
        return value


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances[name.strip().lstrip("\\")] = (master, pins)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    args = parser.parse_args()

    cells = read_cells(args.lib)
    instances = read_netlist(args.netlist)
    expressions = {}

    def function(text):
        if text not in expressions:
            expressions[text] = Expression(text)
        return expressions[text]

    loads = defaultdict(list)
    driver = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(VT_SUFFIX.sub("", master))
        for pin, net in pins.items():
            if cell and pin in cell["outputs"]:
                driver[net] = name
            else:
                loads[net].append(name)

    # propagate values through the logic until nothing changes
    values = dict(HELD_INPUTS)
    state = {}
    pending = list(instances)
    while pending:
        following = []
        for name in pending:
            master, pins = instances[name]
            cell = cells.get(VT_SUFFIX.sub("", master))
            if cell is None or cell["gate"]:
                continue
            inputs = {pin: values.get(net) for pin, net in pins.items()}
            if cell["ff"]:
                ff = cell["ff"]
                forced = None
                if ff["clear"] and function(ff["clear"]).evaluate(inputs) == 1:
                    forced = 0
                elif ff["preset"] and function(ff["preset"]).evaluate(inputs) == 1:
                    forced = 1
                if forced is not None:
                    state[name] = forced
                inputs[ff["state"][0]] = state.get(name)
                inputs[ff["state"][1]] = None if state.get(name) is None else 1 - state[name]
            for pin, text in cell["outputs"].items():
                net = pins.get(pin)
                if net is None or text is None:
                    continue
                value = function(text).evaluate(inputs)
                if value is not None and values.get(net) != value:
                    values[net] = value
                    following.extend(loads[net])
        pending = list(dict.fromkeys(following))

    def clock_runs(name):
        net = instances[name][1].get("CLK")
        for _ in range(64):
            if net in CLOCKS:
                return True
            source = driver.get(net)
            if source is None:
                return False
            master, pins = instances[source]
            cell = cells[VT_SUFFIX.sub("", master)]
            if cell["gate"]:
                enables = [values.get(pins.get(pin)) for pin in ("ENA", "SE") if pin in pins]
                if 1 not in enables:
                    return False
                net = pins.get("CLK")
            elif cell["ff"] is None and len([pin for pin in pins if pin not in cell["outputs"]]) == 1:
                net = pins.get("A")
            else:
                return False
        return False

    known = []
    for name, (master, pins) in instances.items():
        cell = cells.get(VT_SUFFIX.sub("", master))
        if not cell or not cell["ff"] or cell["ff"]["clear"] or cell["ff"]["preset"]:
            continue
        ff = cell["ff"]
        inputs = {pin: values.get(net) for pin, net in pins.items()}
        if function(ff["next"]).evaluate(inputs) is not None and clock_runs(name):
            known.append(name)
    for name in sorted(known):
        print(name)
    flops = sum(1 for master, _ in instances.values() if (cells.get(VT_SUFFIX.sub("", master)) or {}).get("ff"))
    print(f"{len(known)} of {flops} registers known after one clock edge in reset", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
