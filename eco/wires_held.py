#!/usr/bin/env python3
import argparse
import sys


def routing(path):
    """Map each regular net of a DEF to the text of its wiring."""
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for statement in text[text.index(";", start) + 1:end].split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        place = statement.find("+ ROUTED")
        nets[words[1]] = " ".join(statement[place:].split()) if place >= 0 else ""
    return nets


def main():
    parser = argparse.ArgumentParser(description="Check that a stage left the wiring of every unchanged net as it was.")
    parser.add_argument("--start", required=True, help="DEF that the stage started from")
    parser.add_argument("--final", required=True, help="DEF that the stage made")
    parser.add_argument("--changed", required=True, help="nets that the stage connected anew, one a line")
    args = parser.parse_args()

    changed = set(open(args.changed).read().split())
    if not changed:
        print(f"FAIL wiring held: no changed nets in {args.changed}")
        return 1
    start = routing(args.start)
    final = routing(args.final)

    moved = sorted(name for name in start if name not in changed and start[name] != final.get(name))
    unlisted = sorted(name for name in final if name not in start and name not in changed)
    missing = sorted(name for name in changed if name not in final)
    rerouted = sum(1 for name in changed if name in final and final[name] != start.get(name))

    for name in moved[:20]:
        print(f"moved  {name}")
    for name in unlisted[:20]:
        print(f"new    {name}")
    for name in missing[:20]:
        print(f"absent {name}")
    print(f"{len(start) - len([n for n in start if n in changed])} nets held, {len(changed)} changed, "
          f"{rerouted} of them with new wiring")
    if moved or unlisted or missing:
        print(f"FAIL wiring held: {len(moved)} unchanged nets rewired, {len(unlisted)} new nets not listed, "
              f"{len(missing)} listed nets absent")
        return 1
    print(f"PASS wiring held: every net but the {len(changed)} changed ones has its start wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
