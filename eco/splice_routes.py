#!/usr/bin/env python3
import argparse
import sys


def net_statements(text):
    """Split the NETS section of a DEF into its head, one statement per net, and its tail."""
    start = text.index("\nNETS ")
    head_end = text.index(";", start) + 1
    end = text.index("\nEND NETS", head_end)
    statements = {}
    order = []
    for statement in text[head_end:end].split(";"):
        words = statement.split(None, 2)
        if len(words) >= 2 and words[0] == "-":
            statements[words[1]] = statement
            order.append(words[1])
    return text[:head_end], order, statements, text[end:]


def vias(text):
    """The VIAS section of a DEF as its start and end offsets and its definitions by name."""
    start = text.find("\nVIAS ")
    if start < 0:
        return None, None, {}
    head_end = text.index(";", start) + 1
    end = text.index("\nEND VIAS", head_end)
    definitions = {}
    for statement in text[head_end:end].split(";"):
        words = statement.split(None, 2)
        if len(words) >= 2 and words[0] == "-":
            definitions[words[1]] = statement
    return start, end, definitions


def main():
    parser = argparse.ArgumentParser(description="Put the wiring of the changed nets into the patched DEF.")
    parser.add_argument("--patched", required=True, help="DEF with the edits, the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = open(args.nets).read().split()
    patched_text = open(args.patched).read()
    routed_text = open(args.routed).read()

    # vias that the router defined for the changed nets
    start, end, known = vias(patched_text)
    _, _, made = vias(routed_text)
    extra = [name for name in made if name not in known]
    if extra:
        if start is None:
            print("FAIL splice: the patched DEF has no VIAS section for the router's vias")
            return 1
        count_at = start + len("\nVIAS ")
        count_end = patched_text.index(";", count_at)
        count = int(patched_text[count_at:count_end]) + len(extra)
        body = "".join(made[name] + ";" for name in extra)
        patched_text = (patched_text[:count_at] + f"{count} " + patched_text[count_end:end] + body
                        + patched_text[end:])

    head, order, patched, tail = net_statements(patched_text)
    _, _, routed, _ = net_statements(routed_text)
    missing = [name for name in changed if name not in routed or name not in patched]
    if missing:
        print(f"FAIL splice: {len(missing)} changed nets missing, first {missing[0]}")
        return 1
    for name in changed:
        patched[name] = routed[name]
    with open(args.out, "w") as handle:
        handle.write(head)
        handle.write(";".join(patched[name] for name in order))
        handle.write(";")
        handle.write(tail)
    print(f"spliced the wiring of {len(changed)} nets into {len(order)}, {len(extra)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
