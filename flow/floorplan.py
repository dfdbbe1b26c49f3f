#!/usr/bin/env python3
"""Write the outline, macro placement and pin placement of dtt_sector.

The released outline is fixed, and the compact revision gives its own core and
store arrangement as options. Macros and ports are found in the netlist by name.
"""
import argparse
import math
import re
from pathlib import Path

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
DIE_MARGIN = 2.16

# The core was fixed at RTL freeze for 63% utilization of the routed block
# (cells, taps and macros over the core, fill aside), in a die of 1.4 to 1.
# Width and height are multiples of 0.216 and 0.54 um. The derivation is in
# the runs record closure-02.
CORE_WIDTH = 186.192
CORE_HEIGHT = 131.76

# grid the macros snap to, in um
MACRO_X_GRID = 0.432
MACRO_Y_GRID = 2.16

# share of the core height above the histogram row, for the lanes
LANE_BAND = 0.17
# gap between the histogram row and the track stores
STORE_GAP = 6.48
# centres of the two track-store pairs, as shares of the core width, and the
# channel that each pair faces
STORE_PAIR_CENTRES = (0.30, 0.70)
STORE_CHANNEL = 8.64
# free space at each end of a histogram pair's slot, so that snapping never
# makes two macros overlap
SLOT_MARGIN = 0.5

# stores along the west and east core edges, two stacked on each side
# clearance between the stacked stores and the halo pins above them
EDGE_HALO_CLEARANCE = 2.0

# placement grid of the core
CORE_X_GRID = 0.216
CORE_Y_GRID = 0.54

# pin layers by edge, used in turn
NORTH_SOUTH_LAYERS = ("M5", "M7")
EAST_WEST_LAYERS = ("M4", "M6")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    text = Path(path).read_text()
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports.append(f"{name}[{bit}]")
        else:
            ports.append(name)
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances
                 if master not in ("module", "input", "output", "wire", "assign")]
    return ports, instances


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else -1


def port_order(port):
    return (re.sub(r"\[\d+\]$", "", port), bit_index(port))


def histogram_macros(instances):
    found = {}
    pattern = re.compile(r"u_lane(\d+)\..*u_ram_b(\d+)_(even|odd)")
    for master, name in instances:
        match = pattern.search(name)
        if master.startswith("fakeregfile") and match:
            lane, bank, half = match.groups()
            found[(int(lane), int(bank), half)] = (name, master)
    return found


def store_macros(instances):
    found = {}
    pattern = re.compile(r"u_pair\..*u_store(\d+)")
    for master, name in instances:
        match = pattern.search(name)
        if master.startswith("fakeregfile") and match:
            found[int(match.group(1))] = (name, master)
    return found


def face_to_face(centre, width, channel):
    """Lower-left x of two macros whose pin edges face a channel at centre.

    The kit's register files have every pin on their west edge, so the west
    macro is mirrored (MY) and the east one stays R0.
    """
    return [(centre - channel / 2 - width, "MY"), (centre + channel / 2, "R0")]


def place_macros(instances, sizes, core, width, height, store_mode, slot_margin=SLOT_MARGIN):
    x0, y0 = core
    lines = []

    # histogram row, under the lanes
    histogram = histogram_macros(instances)
    lanes = sorted({key[0] for key in histogram})
    pair_width = width / (2 * len(lanes))
    hist_w, hist_h = sizes["fakeregfile_32x46"]
    hist_y = snap(y0 + height * (1 - LANE_BAND) - hist_h, MACRO_Y_GRID)
    for lane in lanes:
        for bank in (0, 1):
            centre = x0 + pair_width * (2 * lane + bank + 0.5)
            channel = pair_width - 2 * hist_w - 2 * slot_margin
            for half, (x, orient) in zip(("even", "odd"), face_to_face(centre, hist_w, channel)):
                name = histogram[(lane, bank, half)][0]
                lines.append(f"place_macro -macro_name {{{name}}} -location {{{snap(x, MACRO_X_GRID)} {hist_y}}}"
                             f" -orientation {orient}")

    stores = store_macros(instances)
    store_w, store_h = sizes["fakeregfile_64x64"]
    if store_mode == "edges":
        return edge_stores(lines, stores, (store_w, store_h), core, width, hist_y)

    # track stores, two each side of the window logic
    store_y = snap(hist_y - STORE_GAP - store_h, MACRO_Y_GRID)
    channel = STORE_CHANNEL
    order = sorted(stores)
    mouths = []
    for pair, share in enumerate(STORE_PAIR_CENTRES):
        centre = x0 + width * share
        edges = []
        for store, (x, orient) in zip(order[2 * pair:2 * pair + 2], face_to_face(centre, store_w, channel)):
            x = snap(x, MACRO_X_GRID)
            lines.append(f"place_macro -macro_name {{{stores[store][0]}}} -location {{{x} {store_y}}}"
                         f" -orientation {orient}")
            edges.append((x, x + store_w))
        # the channel and the store between it and the core centre
        (west, west_end), (east, east_end) = edges
        mouths.append((west_end, east_end) if share < 0.5 else (west, east))

    # Keep logic out of the rows under each channel mouth and its inner store.
    # Wires between the pair logic and the channel run round the inner store
    # there, and the readers of the store data packed into those rows.
    lines.append("set block [ord::get_db_block]")
    for left, right in mouths:
        box = " ".join(f"[ord::microns_to_dbu {value:.3f}]" for value in (left, store_y - STORE_GAP, right, store_y))
        lines.append(f"[odb::dbBlockage_create $block {box}] setSoft")

    bands = {"histogram_y": hist_y, "store_y": store_y, "store_top": store_y + store_h}
    return lines, bands


def edge_stores(lines, stores, size, core, width, hist_y):
    """Two stores stacked at each side edge of the core, pin edges facing inward.

    No wire crosses a store there, and the halo pins stand above them.
    """
    x0, y0 = core
    store_w, store_h = size
    order = sorted(stores)
    east = round(math.floor((x0 + width - store_w) / MACRO_X_GRID) * MACRO_X_GRID, 4)
    upper = round(math.ceil((y0 + store_h) / MACRO_Y_GRID) * MACRO_Y_GRID, 4)
    for side, (x, orient) in enumerate(((x0, "MY"), (east, "R0"))):
        for store, y in zip(order[2 * side:2 * side + 2], (upper, y0)):
            lines.append(f"place_macro -macro_name {{{stores[store][0]}}} -location {{{x} {y}}}"
                         f" -orientation {orient}")
    store_top = upper + store_h
    bands = {"histogram_y": hist_y, "store_y": y0, "store_top": store_top,
             "halo_low": store_top + EDGE_HALO_CLEARANCE, "halo_high": hist_y - EDGE_HALO_CLEARANCE}
    return lines, bands


def spread(count, start, end):
    step = (end - start) / count
    return [start + step * (index + 0.5) for index in range(count)]


def place_pins(ports, die_width, die_height, core, width, bands, mirror_east):
    x0, y0 = core
    north, west, east, south_west, south_east = [], [], [], [], []
    lanes = {}
    for port in sorted(ports, key=port_order):
        match = re.match(r"trk_l(\d+)_", port)
        if match:
            lanes.setdefault(int(match.group(1)), []).append(port)
        elif port.startswith("trk_"):
            north.append(port)
        elif port.startswith("halo_w_"):
            west.append(port)
        elif port.startswith("halo_e_"):
            east.append(port)
        elif port.startswith(("dec_", "scan_out")):
            south_east.append(port)
        elif port != "clk":
            south_west.append(port)

    lines = []

    def place(port, layer, x, y):
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                     " -force_to_die_boundary")

    # north: each lane's link over its quarter, the crossing start in the middle
    quarter = width / max(len(lanes), 1)
    for lane, lane_ports in sorted(lanes.items()):
        xs = spread(len(lane_ports), x0 + quarter * lane + 1.0, x0 + quarter * (lane + 1) - 1.0)
        for index, (port, x) in enumerate(zip(lane_ports, xs)):
            place(port, NORTH_SOUTH_LAYERS[index % 2], x, die_height)
    for index, port in enumerate(north):
        place(port, NORTH_SOUTH_LAYERS[index % 2], x0 + width / 2 + 0.5 * index, die_height)

    # west and east: halo links at the height of the centre band
    low = bands.get("halo_low", bands["store_y"] - 8.0)
    high = bands.get("halo_high", bands["histogram_y"] + 4.0)
    if mirror_east:
        # outputs at the low end, so that each output lies level with the
        # east neighbour's input of the same bit
        east.sort(key=lambda port: ("_out_" not in port,) + port_order(port))
    for side, x in ((west, 0.0), (east, die_width)):
        for index, (port, y) in enumerate(zip(side, spread(len(side), low, high))):
            place(port, EAST_WEST_LAYERS[index % 2], x, y)

    # south: clk at the centre, decision and apb beside it, test and resets further out
    centre = die_width / 2
    place("clk", NORTH_SOUTH_LAYERS[0], centre, 0.0)
    pitch = min(0.864, (width / 2 - 2.0) / max(len(south_west), len(south_east), 1))
    south_west.sort(key=lambda port: (not port.startswith("apb_"),) + port_order(port))
    for index, port in enumerate(south_west):
        place(port, NORTH_SOUTH_LAYERS[index % 2], centre - 1.0 - pitch * index, 0.0)
    south_east.sort(key=lambda port: (not port.startswith("dec_"),) + port_order(port))
    for index, port in enumerate(south_east):
        place(port, NORTH_SOUTH_LAYERS[index % 2], centre + 1.0 + pitch * index, 0.0)
    return lines


# The floorplan check takes the same options, so that it holds what was drawn.
def add_outline_options(parser):
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        default=(CORE_WIDTH, CORE_HEIGHT), help="core size in um")
    parser.add_argument("--stores", choices=("channels", "edges"), default="channels",
                        help="track stores in facing pairs or at the side edges")
    parser.add_argument("--mirror-east", action="store_true",
                        help="east halo pins in the mirrored order of the west")
    parser.add_argument("--slot-margin", type=float, default=SLOT_MARGIN,
                        help="free space at each end of a histogram pair's slot, in um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    add_outline_options(parser)
    args = parser.parse_args()

    width, height = args.core
    for size, grid in ((width, CORE_X_GRID), (height, CORE_Y_GRID)):
        if abs(size / grid - round(size / grid)) > 1e-6:
            parser.error(f"core size {size} is not a multiple of {grid} um")

    sizes = lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist)
    std_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if not m.startswith("fakeregfile"))
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if m.startswith("fakeregfile"))

    core = (DIE_MARGIN, DIE_MARGIN)
    die_width, die_height = width + 2 * DIE_MARGIN, height + 2 * DIE_MARGIN
    macro_lines, bands = place_macros(instances, sizes, core, width, height, args.stores, args.slot_margin)
    pin_lines = place_pins(ports, die_width, die_height, core, width, bands, args.mirror_east)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[0] + width:.3f} {core[1] + height:.3f}\n")
    (out / "macros.tcl").write_text("\n".join(macro_lines) + "\n")
    (out / "pins.tcl").write_text("\n".join(pin_lines) + "\n")
    utilization = (std_area + macro_area) / (width * height)
    (out / "outline.txt").write_text(
        f"standard cells {std_area:.1f} um2\nmacros {macro_area:.1f} um2\n"
        f"core {width:.3f} x {height:.3f} um\ndie {die_width:.3f} x {die_height:.3f} um\n"
        f"synthesized utilization {100 * utilization:.1f} %\n")
    print((out / "outline.txt").read_text(), end="")


if __name__ == "__main__":
    main()
