#!/usr/bin/env python3
"""Find registers that a reset does not clear but whose next state or clock enable depends on
a view of that reset that asserts with its pin.

Such a view can change within the setup and hold window of an edge and split the bits of the
register, and the mix outlasts the reset. A register is cleared by a reset when its next state
is known and its clock runs while the pin and its synchronizers are held asserted.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from reset_registers import VT_SUFFIX, Expression, read_cells, read_netlist  # noqa: E402

RESETS = ("rst_n", "presetn")
HELD = {"test_mode": 0, "scan_en": 0}
SCAN_PINS = ("SE", "SI")
CLOCKS = ("clk", "pclk")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--allow", help="lines of: register pattern, reset, path, reason")
    args = parser.parse_args()

    cells = read_cells(args.lib)
    instances = read_netlist(args.netlist)
    expressions = {}

    def function(text):
        if text not in expressions:
            expressions[text] = Expression(text)
        return expressions[text]

    def cell_of(name):
        return cells.get(VT_SUFFIX.sub("", instances[name][0]))

    def input_pins(name):
        cell = cell_of(name)
        return [pin for pin in instances[name][1] if pin not in cell["outputs"]]

    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells.get(VT_SUFFIX.sub("", master))
        for pin, net in pins.items():
            if cell and pin in cell["outputs"]:
                driver[net] = name
            else:
                loads[net].append(name)

    # resets reached through logic, by net
    reached = {}

    def resets_of(net, flop_views):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in reached and not done:
                continue
            source = driver.get(current)
            if source is None:
                reached[current] = frozenset([current]) & frozenset(RESETS)
                continue
            cell = cell_of(source)
            if cell["ff"] or cell["gate"]:
                reached[current] = flop_views.get(source, frozenset())
                continue
            inputs = [instances[source][1][pin] for pin in input_pins(source)]
            if done:
                found = set()
                for other in inputs:
                    found |= reached.get(other, frozenset())
                reached[current] = frozenset(found)
            else:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in reached)
        return reached[net]

    # reset views that assert with their pin
    flops = [name for name in instances if (cell_of(name) or {}).get("ff")]
    async_views = {}
    for name in flops:
        ff = cell_of(name)["ff"]
        pins = set()
        for text in (ff["clear"], ff["preset"]):
            if text:
                pins |= set(re.findall(r"[A-Za-z_]\w*", text))
        found = set()
        for pin in pins & set(instances[name][1]):
            found |= resets_of(instances[name][1][pin], {})
        if found:
            async_views[name] = frozenset(found)
    reached.clear()

    # synchronizers that sample a reset pin on the clock edge
    def source_through_buffers(net):
        for _ in range(8):
            source = driver.get(net)
            if source is None:
                return net
            cell = cell_of(source)
            if cell["ff"] or cell["gate"] or len(input_pins(source)) != 1:
                return source
            net = instances[source][1][input_pins(source)[0]]
        return None

    sampled = {reset: set() for reset in RESETS}
    for _ in range(2):
        for name in flops:
            if name in async_views:
                continue
            source = source_through_buffers(instances[name][1].get("D"))
            for reset in RESETS:
                if source == reset or source in sampled[reset]:
                    sampled[reset].add(name)

    def clock_gates(name):
        net = instances[name][1].get("CLK")
        found = []
        for _ in range(64):
            if net in CLOCKS:
                return found
            source = driver.get(net)
            if source is None:
                return found
            cell = cell_of(source)
            pins = instances[source][1]
            if cell["gate"]:
                found.append(source)
                net = pins.get("CLK")
            elif not cell["ff"] and len(input_pins(source)) == 1:
                net = pins[input_pins(source)[0]]
            else:
                return found
        return found

    def next_state_pins(name):
        ff = cell_of(name)["ff"]
        names = set(re.findall(r"[A-Za-z_]\w*", ff["next"]))
        return [pin for pin in instances[name][1] if pin in names and pin not in SCAN_PINS]

    # values with one reset and its synchronizers held asserted
    def propagate(reset):
        values = dict(HELD)
        values[reset] = 0
        state = {name: function(cell_of(name)["ff"]["next"]).evaluate({"D": 0, "SE": 0}) for name in sampled[reset]}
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
                    if ff["clear"] and function(ff["clear"]).evaluate(inputs) == 1:
                        state[name] = 0
                    elif ff["preset"] and function(ff["preset"]).evaluate(inputs) == 1:
                        state[name] = 1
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
        return values

    def cleared(name, values):
        ff = cell_of(name)["ff"]
        inputs = {pin: values.get(net) for pin, net in instances[name][1].items()}
        inputs.update({pin: 0 for pin in SCAN_PINS if pin in inputs})
        if function(ff["next"]).evaluate(inputs) is None:
            return False
        for gate in clock_gates(name):
            pins = instances[gate][1]
            if 1 not in [values.get(pins.get(pin)) for pin in ("ENA", "SE") if pin in pins]:
                return False
        return True

    held = {reset: propagate(reset) for reset in RESETS}

    findings = []
    for name in flops:
        if name in async_views:
            continue
        paths = defaultdict(set)
        for pin in next_state_pins(name):
            for reset in resets_of(instances[name][1][pin], async_views):
                paths[reset].add("next-state")
        for gate in clock_gates(name):
            pins = instances[gate][1]
            for reset in resets_of(pins.get("ENA"), async_views):
                paths[reset].add("clock-enable")
        for reset, kinds in paths.items():
            if not cleared(name, held[reset]):
                findings.append((name, reset, "+".join(sorted(kinds))))

    allowed = []
    if args.allow:
        for line in Path(args.allow).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                allowed.append(tuple(line.split(None, 3)))

    # findings by register group
    groups = defaultdict(list)
    for name, reset, kinds in findings:
        group = re.sub(r"\[\d+\]|_reg$|\$\S*", "", name)
        groups[(group, reset, kinds)].append(name)
    failed = 0
    covered = defaultdict(lambda: [0, 0])
    for (group, reset, kinds), names in sorted(groups.items()):
        rule = next((rule for rule in allowed
                     if rule[1:3] == (reset, kinds) and fnmatch.fnmatch(group, rule[0])), None)
        if rule:
            covered[rule][0] += 1
            covered[rule][1] += len(names)
            continue
        failed += 1
        print(f"FAIL {group} ({len(names)} bits): {reset} via {kinds}")
    for (pattern, reset, kinds, reason), (count, bits) in covered.items():
        print(f"allowed {pattern} {reset} via {kinds}: {count} groups, {bits} bits, {reason}")

    views = ", ".join(f"{name} ({'/'.join(sorted(resets))})" for name, resets in sorted(async_views.items()))
    print(f"{len(async_views)} views asserting with their pin: {views}")
    for reset in RESETS:
        print(f"{len(sampled[reset])} registers sampling {reset} on the edge")
    print(f"{len(flops)} registers, {len(findings)} bits in {len(groups)} groups depend on such a view of a reset "
          f"that does not clear them, {failed} groups not allowed")
    if not async_views:
        print("FAIL reset cones: no reset synchronizer found in the netlist")
        return 1
    print(("FAIL" if failed else "PASS") + " reset cones")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
