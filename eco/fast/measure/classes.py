#!/usr/bin/env python3
"""Sort the worst clk endpoints of a timing report into the classes of the fast revision's measure step."""
import argparse
import re
import sys

# class rules, first match wins
CLASSES = [
    ("ports", re.compile(r"^[a-z_]+(\[\d+\])?$")),
    ("register-file pins", re.compile(r"\.u_ram/")),
    ("clock-gate enables", re.compile(r"/(ENA|SE)$")),
    ("histogram loop", re.compile(r"^u_lane\d\.u_hist\.")),
    ("window scan and halo", re.compile(r"^u_scan\.")),
    ("pair products", re.compile(r"^u_pair\.g_tester\[")),
    ("pair ring and sequencer", re.compile(r"^u_pair\.")),
    ("lane cuts and roots", re.compile(r"^u_lane\d\.")),
    ("other", re.compile(r"")),
]

LINE = re.compile(r"^(\S+)\s+\(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")


def read_ends(path, group):
    """Endpoints of one path group, as (pin, slack in ps)."""
    ends = []
    in_group = False
    seen_group = False
    with open(path) as report:
        for line in report:
            line = line.rstrip()
            if re.match(r"^m(ax|in)_delay/(setup|hold) group ", line):
                in_group = line.endswith(" group " + group)
                seen_group = seen_group or in_group
                continue
            if not in_group or not line or line.startswith(("Endpoint", "---", " ")):
                continue
            match = LINE.match(line)
            if not match:
                if line.startswith(("[", "read ", "generated-by", "worst slack", "Startpoint")):
                    in_group = False
                    continue
                sys.exit(f"FAIL classes: unread line in {path}: {line}")
            ends.append((match.group(1), float(match.group(5))))
    if not seen_group or not ends:
        sys.exit(f"FAIL classes: no endpoints of group {group} in {path}")
    return ends


def classify(pin):
    for name, rule in CLASSES:
        if rule.search(pin):
            return name
    return "other"


def table(ends, title, near):
    rows = {}
    for pin, slack in ends:
        name = classify(pin)
        count, missed, close, worst, worst_pin = rows.get(name, (0, 0, 0, None, ""))
        count += 1
        missed += slack < 0
        close += slack < near
        if worst is None or slack < worst:
            worst, worst_pin = slack, pin
        rows[name] = (count, missed, close, worst, worst_pin)

    print(title)
    print(f"{'class':26} {'reported':>8} {'< 0':>5} {'< ' + str(near) + ' ps':>8} {'worst ps':>9}  worst endpoint")
    for name, _ in CLASSES:
        if name in rows:
            count, missed, close, worst, worst_pin = rows[name]
            print(f"{name:26} {count:8d} {missed:5d} {close:8d} {worst:9.2f}  {worst_pin}")
    print()
    return {name: row[4] for name, row in rows.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="setup endpoints at the slow corner")
    parser.add_argument("--fast", required=True, help="hold endpoints at the fast corner")
    parser.add_argument("--near", type=float, default=20.0, help="slack counted as near, in ps")
    parser.add_argument("--worst", help="file for the worst setup endpoint of each class")
    args = parser.parse_args()

    setup = read_ends(args.slow, "clk")
    hold = read_ends(args.fast, "clk")
    worst = table(setup, "setup at SS, clk endpoints", args.near)
    table(hold, "hold at FF, clk endpoints", args.near)

    if args.worst:
        with open(args.worst, "w") as out:
            for pin in worst.values():
                if re.match(r"^[a-z_]+(\[\d+\])?$", pin):
                    continue
                out.write(pin + "\n")


if __name__ == "__main__":
    main()
