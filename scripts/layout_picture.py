#!/usr/bin/env python3
"""Draw the routed block with its placed cells coloured by unit."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

# unit, legend text, instance name pattern, colour
UNITS = [
    ("gate", "clock gates, enlarged", r"(?!)", "#00a000"),
    ("spare", "spare cells, enlarged", r"spare_", "#e0007a"),
    ("lanes", "selection lanes", r"u_lane\d\.(?!u_hist\.)", "#3b78c4"),
    ("hist", "histograms", r"u_lane\d\.u_hist\.", "#2ca7a0"),
    ("scan", "window scan, halo links", r"u_scan\.", "#e3a21a"),
    ("store", "track stores", r"u_pair\.u_store\d\.", "#8e5bb8"),
    ("tester", "pair testers", r"u_pair\.g_tester", "#d6604d"),
    ("pair", "pair ring and control", r"u_pair\.", "#f2a88e"),
    ("decision", "decision", r"u_decision\.", "#4d9a3a"),
    ("apb", "APB, configuration", r"u_(apb|cfg)\.", "#97c26a"),
    ("clock", "clock tree", r"clkbuf", "#111111"),
    ("repair", "repair and port buffers", r"(hold|rebuffer|load_slew|remap|input|output)\d", "#9a9a9a"),
    ("other", "frame, reset, glue", r"", "#c8b89a"),
]
MACRO_TEXT = {"hist": "histogram macros", "store": "track store macros"}

# port group, name pattern, colour
PORTS = [
    ("track", r"trk_", "#3b78c4"),
    ("halo", r"halo_", "#e3a21a"),
    ("decision", r"dec_", "#4d9a3a"),
    ("apb", r"(apb_|pclk|presetn)", "#97c26a"),
    ("other", r"", "#707070"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--mark-gates", action="store_true", help="draw the clock gates enlarged, on top")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# routed DEF without wires
# The cell LEFs name a FOREIGN layout, so the LEF geometry is forced, or every
# cell comes out empty and has no outline.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_blockages = False
config.instance_property_name = "name"
config.pin_property_name = "pin"
block = db.Layout()
block.read(args.def_file, options)
top = block.top_cell()
outline = block.find_layer("OUTLINE")
die = top.bbox_per_layer(outline)
um = round(1 / block.dbu)

# picture, one layer per colour
picture = db.Layout()
picture.dbu = block.dbu
canvas = picture.create_cell("picture")
layers = {}


def shapes(key):
    if key not in layers:
        layers[key] = picture.layer(len(layers) + 1, 0)
    return canvas.shapes(layers[key])


def write(text, x, y, align=db.HAlign.HAlignLeft):
    label = db.Text(text, db.Trans(int(x), int(y)))
    label.halign = align
    label.valign = db.VAlign.VAlignCenter
    shapes("text").insert(label)


# cells by unit
units = [(unit, re.compile(pattern)) for unit, _, pattern, _ in UNITS]
filler = re.compile(r"(FILLER|DECAP|TAPCELL)")
cells = set()
macros = set()
spares = []
gates = []
spare_mark = round(0.8 * um)
shapes("rows")
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    master = instance.cell.name
    box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
    unit = next(unit for unit, pattern in units if pattern.match(name))
    if master in args.macros:
        shapes("macro_" + unit).insert(box)
        shapes("macro").insert(box)
        macros.add(unit)
    elif filler.match(master):
        shapes("rows").insert(box)
    elif args.mark_gates and master.startswith("ICG"):
        gates.append(box.enlarged(spare_mark, spare_mark))
    elif unit == "spare":
        spares.append(box.enlarged(spare_mark, spare_mark))
    else:
        shapes(unit).insert(box)
        cells.add(unit)
shapes("die").insert(die)

# spares on top of the logic
for box in spares:
    shapes("spare").insert(box)
    cells.add("spare")
for box in gates:
    shapes("gate").insert(box)
    cells.add("gate")

# ports as ticks outside their edge
tick = 2 * um
widen = 60
groups = [(group, re.compile(pattern)) for group, pattern, _ in PORTS]
buses = {}
for index in block.layer_indexes():
    if not block.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        port = shape.property("pin")
        if port in ("VDD", "VSS"):
            continue
        box = shape.bbox()
        if box.top >= die.top:
            mark = db.Box(box.left - widen, die.top, box.right + widen, die.top + tick)
        elif box.bottom <= die.bottom:
            mark = db.Box(box.left - widen, die.bottom - tick, box.right + widen, die.bottom)
        elif box.left <= die.left:
            mark = db.Box(die.left - tick, box.bottom - widen, die.left, box.top + widen)
        else:
            mark = db.Box(die.right, box.bottom - widen, die.right + tick, box.top + widen)
        group = next(group for group, pattern in groups if pattern.match(port))
        shapes("port_" + group).insert(mark)
        bus = re.sub(r"\[\d+\]$", "", port)
        buses[bus] = buses.get(bus, db.Box()) + box

# bus names beside their ticks
gap = tick + 1 * um
for bus, box in buses.items():
    if max(box.width(), box.height()) < 12 * um:
        continue
    centre = box.center()
    if box.top >= die.top:
        write(bus, centre.x, die.top + gap + 1.5 * um, db.HAlign.HAlignCenter)
    elif box.bottom <= die.bottom:
        write(bus, centre.x, die.bottom - gap - 1.5 * um, db.HAlign.HAlignCenter)
    elif box.left <= die.left:
        write(bus, die.left - gap, centre.y, db.HAlign.HAlignRight)
    else:
        write(bus, die.right + gap, centre.y)

# legend below the die
entries = []
for unit, text, *_ in UNITS:
    if unit in cells:
        entries.append(((unit,), text))
    if unit in macros:
        entries.append((("macro_" + unit, "macro"), MACRO_TEXT.get(unit, unit + " macros")))
entries.append((("rows",), "filler and tap cells"))

margin = 36 * um
columns = 4
column = (die.width() + 2 * margin) / columns
swatch = 2.4 * um
pitch = 4.5 * um
first = die.bottom - 10 * um
for position, (keys, text) in enumerate(entries):
    x = die.left - margin + 2 * um + (position % columns) * column
    y = first - (position // columns) * pitch
    for key in keys:
        shapes(key).insert(db.Box(int(x), int(y - swatch / 2), int(x + swatch), int(y + swatch / 2)))
    write(text, x + swatch + 1 * um, y)
last = first - (len(entries) - 1) // columns * pitch

# colours and fills
# The text layer takes the background colour to hide the dot that marks each
# text origin. The letters themselves are drawn in text-color.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#202020")
view.set_config("default-font-size", "1")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
colours = {unit: colour for unit, _, _, colour in UNITS}
colours.update({"port_" + group: colour for group, _, colour in PORTS})
colours.update({"rows": "#ececec", "die": "#303030", "macro": "#303030", "text": "#ffffff"})
for key, index in sorted(layers.items(), key=lambda item: item[1]):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(index).layer}/0"
    colour = int(colours[key.removeprefix("macro_")][1:], 16)
    node.fill_color = colour
    node.frame_color = colour
    if key in ("die", "macro"):
        node.dither_pattern = 1
        node.width = 1 if key == "die" else 2
    elif key.startswith("macro_"):
        node.dither_pattern = 5
    else:
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# render
frame = db.Box(die.left - margin, last - 3 * um, die.right + margin, die.top + 8 * um)
frame = frame.to_dtype(block.dbu)
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame, False)
