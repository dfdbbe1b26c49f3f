#!/usr/bin/env python3
"""Hold buffers of a routed DEF by the sign-off hold slack of the endpoints they feed."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

HOLD_BUFFER = re.compile(r"^hold\d+$")
BINS_PS = (10, 20, 30)
SETUP_NEAR_PS = 40


def fail(text):
    sys.exit(f"FAIL hold_buffers: {text}")


def def_loads(path):
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS section in {path}")

    # hold buffer output pin to the pins on the same net
    loads = {}
    for statement in section.group(1).split(";"):
        head = statement.split("+ ROUTED")[0].split("+ USE")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for inst, pin in pins:
            if pin == "Y" and HOLD_BUFFER.match(inst):
                loads[inst] = [p for p in pins if p != (inst, pin)]
    if not loads:
        fail(f"no hold buffers in {path}")
    return loads


def signoff_slacks(path, side, kinds):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2] not in kinds:
            continue
        if len(fields) < 6:
            fail(f"short slack line in {path}: {line[:120]}")
        slack = float(fields[4]) * 1000
        slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f"no {side} slacks in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--hold", required=True, help="sign-off's sta.tsv at the fast corner")
    parser.add_argument("--setup", required=True, help="sign-off's sta.tsv at the slow corner")
    args = parser.parse_args()

    loads = def_loads(args.def_file)
    hold = signoff_slacks(args.hold, "min", {"hold", "output hold"})
    setup = signoff_slacks(args.setup, "max", {"setup", "output setup"})

    # follow each buffer through the hold buffers after it to what it feeds
    def reached(buffer, seen):
        ends = set()
        for inst, pin in loads.get(buffer, []):
            if inst in loads and inst not in seen:
                seen.add(inst)
                ends |= reached(inst, seen)
            else:
                ends.add(f"{inst}/{pin}" if inst != "PIN" else pin)
        return ends

    by_bin = defaultdict(int)
    unknown = 0
    for buffer in loads:
        slacks = [hold[end] for end in reached(buffer, {buffer}) if end in hold]
        if not slacks:
            unknown += 1
            continue
        worst = min(slacks)
        by_bin[next((b for b in BINS_PS if worst < b), None)] += 1

    print(f"hold endpoints at FF: {len(hold)}")
    below = 0
    for bound in BINS_PS:
        ends = sum(slack < bound for slack in hold.values())
        below += by_bin[bound]
        print(f"  below {bound:2d} ps: {ends:6d} endpoints, {below:5d} hold buffers feed them")
    print(f"  {by_bin[None]} hold buffers feed only endpoints of {BINS_PS[-1]} ps or more")
    print(f"  {unknown} hold buffers feed logic and no endpoint directly")
    print(f"hold buffers: {len(loads)}")
    near = sum(slack < SETUP_NEAR_PS for slack in setup.values())
    print(f"setup endpoints at SS: {len(setup)}, {near} within {SETUP_NEAR_PS} ps, "
          f"{sum(slack < 20 for slack in setup.values())} within 20 ps")


if __name__ == "__main__":
    main()
