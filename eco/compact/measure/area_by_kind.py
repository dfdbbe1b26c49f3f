#!/usr/bin/env python3
"""Standard-cell area of a routed DEF by the kind of cell and the flow step that made it."""
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow"))
from floorplan import lef_sizes as lef_outlines  # noqa: E402

# kinds in the order of the table
# The floorplan check counts every kind but fill and decap.
KINDS = [
    "scan registers",
    "registers without scan",
    "clock gates",
    "clock tree buffers",
    "hold buffers",
    "placement repair cells",
    "setup repair cells",
    "design repair buffers",
    "resize growth",
    "port buffers",
    "scan chain buffers",
    "tie cells",
    "other logic",
    "tap and end cells",
    "spare cells",
    "register files",
    "fill and decap",
]
NOT_COUNTED = {"fill and decap"}
NOT_STANDARD = {"register files", "fill and decap"}

# rules on the master alone, before any name is read
MASTER_RULES = [
    ("fill and decap", re.compile(r"^(FILLER|DECAP)")),
    ("register files", re.compile(r"^fakeregfile_")),
    ("tap and end cells", re.compile(r"^TAPCELL_")),
]

# rules on the names that layout steps give the cells they add
NAME_RULES = [
    ("spare cells", re.compile(r"^spare_\d+_")),
    ("clock tree buffers", re.compile(r"^clk(buf|load|inv)_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("setup repair cells", re.compile(r"^(rebuffer|split|remap|clone)\d+$")),
    ("design repair buffers", re.compile(r"^(load_slew|wire|max_length|max_cap|fanout)\d+$")),
    ("scan chain buffers", re.compile(r"^scan_out_buffer_\d+$")),
]

SCAN_REGISTER = re.compile(r"^SDF")
PLAIN_REGISTER = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
LOGIC = re.compile(r"^(A2O1A1|A2O1A1O1|AND|AO|BUF|FA|HA|HB|INV|MAJ|NAND|NOR|O2A1O1|OA|OR|XNOR|XOR|CKINV)")


def fail(text):
    sys.exit(f"FAIL area_by_kind: {text}")


def lef_sizes(paths):
    sizes = {name: width * height for name, (width, height) in lef_outlines(paths).items()}
    if not sizes:
        fail(f"no cell sizes in {' '.join(paths)}")
    return sizes


def def_components(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"no units or no COMPONENTS section in {path}")
    units = int(units.group(1))

    components = {}
    for number, statement in enumerate(section.group(2).split(";")[:-1], 1):
        statement = " ".join(statement.split())
        match = re.match(r"^- (\S+) (\S+)( \+ .*)?$", statement)
        if not match:
            fail(f"unparsed component {number} in {path}: {statement[:120]}")
        components[match.group(1).replace("\\", "")] = match.group(2)
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and holds {len(components)}")

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M)
    if not rows:
        fail(f"no rows in {path}")
    site_height = 0.27
    left = min(int(x) for x, _, _, _ in rows)
    right = max(int(x) + int(count) * int(step) for x, _, count, step in rows)
    bottom = min(int(y) for _, y, _, _ in rows)
    top = max(int(y) for _, y, _, _ in rows)
    width = (right - left) / units
    height = (top - bottom) / units + site_height
    return components, width * height


def netlist_instances(path):
    instances = {}
    skip = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|assign|\.|\)|/\*|$)")
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\($", line)
        if match:
            instances[match.group(2).lstrip("\\")] = match.group(1)
        elif not skip.match(line) and not line.startswith("    "):
            fail(f"unparsed netlist line in {path}: {line[:120]}")
    if not instances:
        fail(f"no instances in {path}")
    return instances


def classify(name, master, synthesized):
    for kind, rule in MASTER_RULES:
        if rule.search(master):
            return kind
    for kind, rule in NAME_RULES:
        if rule.search(name):
            return kind
    if CLOCK_GATE.search(master):
        return "clock gates"
    if TIE.search(master):
        return "tie cells"
    if name in synthesized:
        if SCAN_REGISTER.search(master):
            return "scan registers"
        if PLAIN_REGISTER.search(master):
            return "registers without scan"
        if LOGIC.search(master):
            return "other logic"
    fail(f"cannot classify {name} ({master})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesis netlist of the same design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed", help="placed DEF of the same run: repair cells already in it count as "
                        "placement repair cells")
    parser.add_argument("--kinds", help="write name, master and kind of every cell here")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    components, core_area = def_components(args.def_file)
    synthesized = netlist_instances(args.netlist)
    # Timing-driven global placement repairs too, and its cells carry the same
    # names as those of the repair after the tree.
    placed = set(def_components(args.placed)[0]) if args.placed else set()
    for master in sorted(set(components.values()) | set(synthesized.values())):
        if master not in sizes:
            fail(f"no LEF size for master {master}")

    count = dict.fromkeys(KINDS, 0)
    area = dict.fromkeys(KINDS, 0.0)
    rows = []
    grown = shrunk = 0.0
    for name, master in components.items():
        kind = classify(name, master, synthesized)
        if kind in ("setup repair cells", "design repair buffers") and name in placed:
            kind = "placement repair cells"
        count[kind] += 1
        rows.append((name, master, kind))
        if kind == "other logic":
            # logic keeps its synthesized size here, and the repair's change of
            # size goes to its own line
            area[kind] += sizes[synthesized[name]]
            growth = sizes[master] - sizes[synthesized[name]]
            area["resize growth"] += growth
            count["resize growth"] += growth != 0
            grown += max(growth, 0)
            shrunk += min(growth, 0)
        else:
            area[kind] += sizes[master]

    if args.kinds:
        Path(args.kinds).write_text("".join(f"{n} {m} {k}\n" for n, m, k in rows))

    standard = sum(area[k] for k in KINDS if k not in NOT_STANDARD)
    counted = sum(area[k] for k in KINDS if k not in NOT_COUNTED)
    print(f"{'kind':24} {'cells':>7} {'um2':>10} {'share':>7}")
    for kind in KINDS:
        share = f"{100 * area[kind] / standard:6.1f}%" if kind not in NOT_STANDARD else ""
        print(f"{kind:24} {count[kind]:7d} {area[kind]:10.2f} {share:>7}")
    print(f"{'standard cells':24} {'':7} {standard:10.2f}")
    print(f"{'floorplan check total':24} {'':7} {counted:10.2f}  "
          f"{100 * counted / core_area:.2f}% of a core of {core_area:.2f} um2")
    print(f"resize growth: {grown:.2f} um2 up, {shrunk:.2f} um2 down")
    removed = [name for name in synthesized if name not in components]
    removed_area = sum(sizes[synthesized[name]] for name in removed)
    print(f"synthesized cells not in the layout: {len(removed)}, {removed_area:.2f} um2")


if __name__ == "__main__":
    main()
