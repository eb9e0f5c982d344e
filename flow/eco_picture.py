# ============================================================================
# eco_picture.py : a metal-only revision's rerouted nets over its layout
# ============================================================================
# Draws the routed DEF of a metal-only revision: the SRAM macros, the spare
# groups, the spare cells that the edit took, and the wires of every
# rerouted net, new nets colored by the cone they belong to and nets of the
# start that gained or lost a pin in blue. The PNG written here is a
# generated file. Draw it again from the DEF rather than editing it.

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Rerouted nets of a metal-only revision")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the revision")
parser.add_argument("--nets", required=True, help="rerouted nets, one 'rerouted NAME' line each")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with cell and macro sizes")
parser.add_argument("--png", required=True, help="picture to write")
parser.add_argument("--name", required=True, help="revision name for the title line")
parser.add_argument("--run", required=True, help="run name for the title line")
parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
arguments = parser.parse_args()

# ============================================================================
# Inputs
# ============================================================================
sizes = {}
for lef_file in arguments.lef:
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

rerouted = set()
with open(arguments.nets) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 2 and words[0] == "rerouted":
            rerouted.add(words[1])
if not rerouted:
    sys.exit(f"eco_picture: no rerouted net in {arguments.nets}")

# Cones of the new nets, by the name that follows the revision's prefix
cones = [
    ("core sample (clk)",   0xd62728, re.compile(r"_(snapshot|armed|launch|sample)")),
    ("APB copy (pclk)",     0xff7f0e, re.compile(r"_copy")),
    ("reserve enable",      0x2ca02c, re.compile(r"_(enable_(d|hold_n|west|n)$|wdata)")),
    ("apb_irq input",       0x9467bd, re.compile(r"_(irq|both)")),
    ("read data, ID",       0x8c564b, re.compile(r"_(status|bit|enable_hit)")),
]
old_color = 0x1f77b4

component_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
spare_pattern = re.compile(r"^spare_(bank\d+|alloc|regs)_")

die = None
dbu = 1000
macros = []
cells = []
spares = {}
wires = collections.defaultdict(list)
net_cells = collections.defaultdict(set)
section = None
net_name = None
in_routing = False
with open(arguments.def_file) as def_lines:
    for line in def_lines:
        stripped = line.lstrip()
        if section is None:
            if stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "components":
            match = component_pattern.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x), int(y)
            box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
            if master.startswith("fake"):
                macros.append(box)
            elif spare_pattern.match(name):
                spares[name] = box
            else:
                cells.append(box)
        elif section == "nets":
            if stripped.startswith("- "):
                net_name = stripped.split(None, 2)[1]
                in_routing = False
            if net_name not in rerouted:
                continue
            if stripped.startswith("+ ROUTED") or stripped.startswith("NEW "):
                in_routing = True
                if "VIA" in stripped or "RECT" in stripped:
                    continue
                points = point_pattern.findall(stripped)
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None and (x, y) != previous:
                        wires[net_name].append((previous, (x, y)))
                    previous = (x, y)
                continue
            if not in_routing:
                for cell, pin in connection_pattern.findall(stripped):
                    if cell != "PIN":
                        net_cells[net_name].add(cell)

if die is None:
    sys.exit(f"eco_picture: no DIEAREA in {arguments.def_file}")
missing = sorted(rerouted - set(wires))
print(f"eco_picture: {len(rerouted)} rerouted nets, {len(wires)} with wires drawn, "
      f"{len(missing)} without wires (tie nets of one pin or abutting pins)")

prefix = arguments.name + "_"
taken = set()
for name in rerouted:
    if name.startswith(prefix):
        taken.update(cell for cell in net_cells.get(name, ()) if cell in spares)

# ============================================================================
# Layout
# ============================================================================
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("eco")
styles = []


def new_layer(color, hollow=False, frame=None, width=1):
    number = len(styles) + 1
    layer = layout.layer(number, 0)
    styles.append((number, color, hollow, frame if frame is not None else color, width))
    return layer


def micron_box(x, y, width, height):
    return db.Box(round(x * dbu), round(y * dbu), round((x + width) * dbu), round((y + height) * dbu))


cell_layer = new_layer(0xe4e4e4)
region = db.Region()
for box in cells:
    region.insert(box)
top.shapes(cell_layer).insert(region)
macro_layer = new_layer(0x505050, hollow=True, width=2)
for box in macros:
    top.shapes(macro_layer).insert(box)
die_layer = new_layer(0x808080, hollow=True)
top.shapes(die_layer).insert(die)

group_layer = new_layer(0xffffff, hollow=True, frame=0x000000, width=1)
groups = collections.defaultdict(db.Box)
for name, box in spares.items():
    groups[spare_pattern.match(name).group(1)] += box
for box in groups.values():
    top.shapes(group_layer).insert(box.enlarged(dbu, dbu))

wire_width = round(0.6 * dbu)
old_layer = new_layer(old_color)
cone_layers = [new_layer(color) for _, color, _ in cones]
counts = collections.Counter()
for name, segments in wires.items():
    layer = old_layer
    if name.startswith(prefix):
        layer = cone_layers[-1]
        for index, (_, _, pattern) in enumerate(cones):
            if pattern.search(name[len(prefix) - 1:]):
                layer = cone_layers[index]
                break
    counts[layer] += 1
    for start, end in segments:
        path = db.Path([db.Point(*start), db.Point(*end)], wire_width, wire_width // 2, wire_width // 2)
        top.shapes(layer).insert(path)

taken_layer = new_layer(0x000000)
mark = round(1.5 * dbu)
for name in taken:
    center = spares[name].center()
    top.shapes(taken_layer).insert(db.Box(center, center).enlarged(mark, mark))

# ============================================================================
# Title and legend
# ============================================================================
legend_pixels = 340
margin = 6.0
die_left, die_right, die_top = die.left / dbu, die.right / dbu, die.top / dbu
scale = (arguments.width - legend_pixels) / (die_right - die_left + 2 * margin)
pixel = 1.0 / scale
text_layer = new_layer(0x000000, width=0)


def write(text, x, y):
    label = db.Text(text, db.Trans(db.Point(round(x * dbu), round(y * dbu))))
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)


write(f"Korhogo-MCA {arguments.name}: rerouted nets and spare cells taken, run {arguments.run}",
      die_left, die_top + 24 * pixel)
row = 19 * pixel
swatch = 13 * pixel
legend_x = die_right + margin + 20 * pixel
text_x = legend_x + swatch + 8 * pixel
y = die_top - 4 * pixel


def legend_row(layer, text):
    global y
    if layer is not None:
        top.shapes(layer).insert(micron_box(legend_x, y - swatch / 2, swatch, swatch))
    write(text, text_x if layer is not None else legend_x, y)
    y -= row


write("new nets, by cone", legend_x, y)
y -= row
for index, (label, _, _) in enumerate(cones):
    legend_row(cone_layers[index], f"{label}: {counts[cone_layers[index]]}")
legend_row(old_layer, f"nets of the start: {counts[old_layer]}")
legend_row(taken_layer, f"spare cells taken: {len(taken)}")
legend_row(group_layer, "spare cell groups")
legend_row(macro_layer, "SRAM macros")
legend_row(cell_layer, "other standard cells")
y -= row / 2
legend_row(None, "Wires of every layer drawn;")
legend_row(None, "vias, fill and taps omitted.")

# ============================================================================
# Picture
# ============================================================================
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, color, hollow, frame, width in styles:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
picture_left = die_left - margin
picture_width = arguments.width * pixel
picture_top = die_top + 38 * pixel
picture_bottom = min(die.bottom / dbu - margin, y - row / 2)
height = round((picture_top - picture_bottom) * scale)
view.zoom_box(db.DBox(picture_left, picture_bottom, picture_left + picture_width, picture_top))
view.save_image(arguments.png, arguments.width, height)
print(f"eco_picture: {len(taken)} spare cells taken, picture {arguments.width} x {height} in {arguments.png}")
