# ============================================================================
# unit_picture.py : routed layout picture colored by unit
# ============================================================================
# The PNG written here is a generated file. Draw it again from the DEF
# rather than editing it.

import argparse
import collections
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Routed layout picture colored by unit")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with cell and macro sizes")
parser.add_argument("--png", required=True, help="picture to write")
parser.add_argument("--run", required=True, help="run name for the title line")
parser.add_argument("--name", default="", help="revision name for the title line, none for the frozen design")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
arguments = parser.parse_args()
start = time.time()

# ============================================================================
# Cell sizes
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

# ============================================================================
# Units
# ============================================================================
# A unit is a key such as ("bank", 3). Cells named by synthesis (_1234_)
# and the repair and tree buffers carry no unit in their names.
unit_patterns = [
    (re.compile(r"^gen_bank\\?\[(\d+)"),                  "bank"),
    (re.compile(r"^u_ack_xbar\.gen_lane\\?\[(\d+)"),      "lane"),
    (re.compile(r"^u_ack_xbar\.gen_column\\?\[(\d+)"),    "column"),
    (re.compile(r"^(u_alloc\.)"),                         "allocator"),
    (re.compile(r"^(u_gather\.|gather_reset)"),           "gather"),
    (re.compile(r"^(u_regs\.|u_core_reset_sync\.|u_apb_reset_sync\.)"), "registers"),
]
spare_pattern     = re.compile(r"^spare_(bank\d+|alloc|regs)_")
trunk_pattern     = re.compile(r"^clk_(root_buffer|trunk_\d+|htree_\w+|tap_\w+|gate_tap_\w+)$")
synthesis_pattern = re.compile(r"^_\d+_")
buffer_pattern    = re.compile(r"^(hold|eco_hold|rebuffer|remap|input|output|load_slew|clkbuf|"
                               r"clock_pad|sram_clkbuf|scan_out_buffer|rst_n_buffer)")
bare_cells        = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def unit_of(name):
    for pattern, kind in unit_patterns:
        match = pattern.match(name)
        if match:
            if kind in ("bank", "lane", "column"):
                return (kind, int(match.group(1)))
            return (kind, 0)
    return None


# ============================================================================
# DEF
# ============================================================================
component_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection_pattern = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
pin_pattern = re.compile(r"^\s*-\s+(\S+)\s")
layer_pattern = re.compile(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
placed_pattern = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
trunk_net_pattern = re.compile(r"^(clk|clk_root_buffer_out|clk_trunk_\d+_out|clk_htree_\w+_out)$")

names = []
boxes = []
index_of = {}
macros = []
pins = []
nets = []
trunk_wires = []
die = None
dbu = 1000
missing_masters = set()

section = None
net_name = None
net_cells = None
in_routing = False
pin_record = None
with open(arguments.def_file) as def_lines:
    for line in def_lines:
        stripped = line.lstrip()

        # Section heads
        if section is None:
            if stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("PINS "):
                section = "pins"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            continue
        if stripped.startswith("END "):
            if section == "nets" and net_cells is not None:
                nets.append(net_cells)
            section = None
            continue

        # Components
        if section == "components":
            if not stripped.startswith("- "):
                continue
            words = stripped.split(None, 3)
            if bare_cells.match(words[2]):
                continue
            match = component_pattern.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if master not in sizes:
                missing_masters.add(master)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x), int(y)
            box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
            if master.startswith("fake"):
                macros.append((name, box))
                continue
            index_of[name] = len(names)
            names.append(name)
            boxes.append(box)

        # Pins
        elif section == "pins":
            if stripped.startswith("- "):
                pin_record = [pin_pattern.match(stripped).group(1), None, None]
                pins.append(pin_record)
            match = layer_pattern.search(stripped)
            if match and pin_record[1] is None:
                pin_record[1] = db.Box(*[int(value) for value in match.groups()])
            match = placed_pattern.search(stripped)
            if match:
                pin_record[2] = db.Point(int(match.group(1)), int(match.group(2)))

        # Net connections, and the wires of the clock trunk
        elif section == "nets":
            if stripped.startswith("- "):
                if net_cells is not None:
                    nets.append(net_cells)
                net_name = stripped.split(None, 2)[1]
                net_cells = []
                in_routing = False
                keep_wires = bool(trunk_net_pattern.match(net_name))
            if stripped.startswith("+ ROUTED") or stripped.startswith("NEW "):
                in_routing = True
                if keep_wires and "VIA" not in stripped and "RECT" not in stripped:
                    points = point_pattern.findall(stripped)
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        trunk_wires.append((int(x0), int(y0), int(x1), int(y1)))
                continue
            if not in_routing:
                for cell in connection_pattern.findall(stripped):
                    if cell != "PIN":
                        net_cells.append(cell)

if die is None:
    sys.exit(f"unit_picture: no DIEAREA in {arguments.def_file}")
if missing_masters:
    print(f"unit_picture: no LEF size for {len(missing_masters)} masters, "
          f"for example {sorted(missing_masters)[:3]}", file=sys.stderr)
read_time = time.time() - start

# ============================================================================
# Units by name, then by connection
# ============================================================================
# Synthesis flattened the hierarchy, so only flip-flops, clock gates and a
# few kept cells carry their unit in the name. Every other logic cell takes
# the unit that most of its neighbors carry, over a few rounds. Buffers pass
# votes on but stay gray. Nets of more than 32 cells (clock, reset, scan
# enable, wide selects) give no vote.
cell_count = len(names)
unit = [None] * cell_count
kind = [None] * cell_count
for index, name in enumerate(names):
    if trunk_pattern.match(name):
        kind[index] = "trunk"
    elif spare_pattern.match(name):
        kind[index] = "spare"
    elif unit_of(name) is not None:
        kind[index] = "named"
        unit[index] = unit_of(name)
    elif synthesis_pattern.match(name):
        kind[index] = "logic"
    elif buffer_pattern.match(name):
        kind[index] = "buffer"
    else:
        kind[index] = "other"

vote_nets = []
for cells in nets:
    members = [index_of[cell] for cell in cells if cell in index_of]
    members = [index for index in members if kind[index] in ("named", "logic", "buffer", "other")]
    if 2 <= len(members) <= 32:
        vote_nets.append(members)

cell_nets = [[] for _ in range(cell_count)]
for net_index, members in enumerate(vote_nets):
    for index in members:
        if unit[index] is None:
            cell_nets[index].append(net_index)

rounds = 0
while rounds < 20:
    rounds += 1
    changes = []
    for index in range(cell_count):
        if unit[index] is not None or not cell_nets[index]:
            continue
        votes = collections.Counter()
        for net_index in cell_nets[index]:
            for neighbor in vote_nets[net_index]:
                if unit[neighbor] is not None:
                    votes[unit[neighbor]] += 1
        if votes:
            best = max(votes.items(), key=lambda item: (item[1], item[0]))
            changes.append((index, best[0]))
    if not changes:
        break
    for index, value in changes:
        unit[index] = value

unassigned = [names[index] for index in range(cell_count)
              if kind[index] == "other" or (kind[index] == "logic" and unit[index] is None)]
vote_time = time.time() - start - read_time

# ============================================================================
# Colors
# ============================================================================
# Lanes run from orange to dark red and columns from lavender to purple, so
# no bank color falls in either family.
bank_colors = [0x1b9e77, 0xe6ab02, 0x66a61e, 0xe78ac3, 0xa6761d,
                0xb3de69, 0xffed6f, 0x80cdc1, 0x01665e, 0x808000]


def blend(first, last, fraction):
    channels = []
    for shift in (16, 8, 0):
        low = (first >> shift) & 0xff
        high = (last >> shift) & 0xff
        channels.append(round(low + (high - low) * fraction))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


unit_colors = {("allocator", 0): 0x0000cd,
                ("gather", 0):    0xe7298a,
                ("registers", 0): 0x00bfff}
for bank in range(10):
    unit_colors[("bank", bank)] = bank_colors[bank]
for lane in range(16):
    unit_colors[("lane", lane)] = blend(0xfdae6b, 0xa50f15, lane / 15)
for column in range(10):
    unit_colors[("column", column)] = blend(0xdadaeb, 0x4a1486, column / 9)

buffer_color = 0xcccccc
spare_color  = 0xff0000
clock_color  = 0x000000
macro_color  = 0x303030

# ============================================================================
# Layout
# ============================================================================
# Layers are drawn in the order they are made, each over the ones before.
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("mca_units")
layer_styles = []


def new_layer(color, hollow=False, frame=None, width=1):
    number = len(layer_styles) + 1
    layer = layout.layer(number, 0)
    layer_styles.append((number, color, hollow, frame if frame is not None else color, width))
    return layer


def micron_box(x, y, width, height):
    return db.Box(round(x * dbu), round(y * dbu), round((x + width) * dbu), round((y + height) * dbu))


# Cells by unit
buffer_layer = new_layer(buffer_color)
unit_layers = {key: new_layer(unit_colors[key]) for key in sorted(unit_colors)}
unit_boxes = collections.defaultdict(db.Region)
for index in range(cell_count):
    if kind[index] in ("trunk", "spare"):
        continue
    if kind[index] in ("buffer", "other") or unit[index] is None:
        unit_boxes[buffer_layer].insert(boxes[index])
    else:
        unit_boxes[unit_layers[unit[index]]].insert(boxes[index])
for layer, region in unit_boxes.items():
    top.shapes(layer).insert(region)

# Macros and die
macro_layer = new_layer(macro_color, hollow=True, width=2)
for name, box in macros:
    top.shapes(macro_layer).insert(box)
die_layer = new_layer(0x808080, hollow=True)
top.shapes(die_layer).insert(die)

# Clock trunk and H-tree wires, then their buffers
clock_wire_layer = new_layer(clock_color)
wire_width = round(0.9 * dbu)
for x0, y0, x1, y1 in trunk_wires:
    path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], wire_width, wire_width // 2, wire_width // 2)
    top.shapes(clock_wire_layer).insert(path)
clock_cell_layer = new_layer(0xffffff, frame=clock_color, width=2)
mark = round(1.6 * dbu)
for index in range(cell_count):
    if kind[index] == "trunk":
        center = boxes[index].center()
        top.shapes(clock_cell_layer).insert(db.Box(center, center).enlarged(mark, mark))

# Spare groups, one box around each, drawn over the clock wires
spare_layer = new_layer(spare_color, frame=0x000000)
spare_groups = collections.defaultdict(db.Box)
for index in range(cell_count):
    if kind[index] == "spare":
        spare_groups[spare_pattern.match(names[index]).group(1)] += boxes[index]
for group, box in spare_groups.items():
    top.shapes(spare_layer).insert(box.enlarged(dbu, dbu))

# ============================================================================
# Pins
# ============================================================================
# Each pin is a short tick outside the die edge, in the color of the unit
# it serves. Lane k carries ack_valid[k], ack_credit[k] and 22 ack_data bits.
def pin_key(name):
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
    base, bit = match.group(1), int(match.group(2) or 0)
    if base in ("VDD", "VSS"):
        return None
    if base == "ack_data":
        return ("lane", bit // 22)
    if base in ("ack_valid", "ack_credit"):
        return ("lane", bit)
    if base.startswith("req_") or base.startswith("grant_"):
        return ("allocator", 0)
    if base.startswith("rsp_"):
        return ("gather", 0)
    if base.startswith("apb_") or base in ("pclk", "presetn"):
        return ("registers", 0)
    if base == "clk":
        return "clock"
    return "scan"


scan_pin_layer = new_layer(0x808080)
clock_pin_layer = new_layer(clock_color)
tick = round(3.0 * dbu)
pin_counts = collections.Counter()
for name, shape, location in pins:
    key = pin_key(name)
    if key is None or shape is None or location is None:
        continue
    layer = {"clock": clock_pin_layer, "scan": scan_pin_layer}.get(key) or unit_layers[key]
    half = max(shape.width(), shape.height()) // 2
    x, y = location.x, location.y
    if y >= die.top - tick:
        edge, box = "north", db.Box(x - half, die.top, x + half, die.top + tick)
    elif y <= die.bottom + tick:
        edge, box = "south", db.Box(x - half, die.bottom - tick, x + half, die.bottom)
    elif x <= die.left + tick:
        edge, box = "west", db.Box(die.left - tick, y - half, die.left, y + half)
    else:
        edge, box = "east", db.Box(die.right, y - half, die.right + tick, y + half)
    pin_counts[edge] += 1
    top.shapes(layer).insert(box)

# ============================================================================
# Scale and labels
# ============================================================================
# The legend takes a fixed width in pixels and the die the rest. Legend
# text uses the viewer's bitmap font, so its spacing is set in pixels.
legend_pixels = 330
margin = 6.0
die_left, die_bottom = die.left / dbu, die.bottom / dbu
die_right, die_top = die.right / dbu, die.top / dbu
scale = (arguments.width - legend_pixels) / (die_right - die_left + 2 * margin)
pixel = 1.0 / scale

# Tile numbers, on white plates clear of the band's clock wire
plate_layer = new_layer(0xffffff, frame=0x000000)
digit_layer = new_layer(0x000000)
font = db.TextGenerator.default_generator()
for bank in range(10):
    tile = db.Box()
    for name, box in macros:
        if unit_of(name) == ("bank", bank):
            tile += box
    if tile.empty():
        continue
    digits = font.text(str(bank), layout.dbu, 7.0)
    center = tile.center()
    offset = round(12.0 * dbu) if center.y > (die.top + die.bottom) // 2 else -round(12.0 * dbu)
    digits.move(center.x - digits.bbox().center().x, center.y + offset - digits.bbox().center().y)
    top.shapes(plate_layer).insert(digits.bbox().enlarged(round(1.2 * dbu), round(1.2 * dbu)))
    top.shapes(digit_layer).insert(digits)

# A frame of width 0 keeps the viewer from marking each text origin.
text_layer = new_layer(0x000000, width=0)


def write(text, x, y):
    label = db.Text(text, db.Trans(db.Point(round(x * dbu), round(y * dbu))))
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)


# ============================================================================
# Title and legend
# ============================================================================
level = f" {arguments.name}" if arguments.name else ""
write(f"Korhogo-MCA{level} routed layout by unit, run {arguments.run}", die_left, die_top + 24 * pixel)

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


write("banks, in tile order", legend_x, y)
y -= row
for tile_row in (range(5, 10), range(5)):
    for position, bank in enumerate(tile_row):
        x = legend_x + position * 42 * pixel
        top.shapes(unit_layers[("bank", bank)]).insert(micron_box(x, y - swatch / 2, swatch, swatch))
        write(str(bank), x + swatch + 5 * pixel, y)
    y -= row
y -= row / 2

write("ack crossbar", legend_x, y)
y -= row
write("lanes 0 to 15", legend_x, y)
y -= row
for lane in range(16):
    top.shapes(unit_layers[("lane", lane)]).insert(
        micron_box(legend_x + lane * 14 * pixel, y - swatch / 2, 14 * pixel, swatch))
y -= row
write("slot columns 0 to 9", legend_x, y)
y -= row
for column in range(10):
    top.shapes(unit_layers[("column", column)]).insert(
        micron_box(legend_x + column * 22.4 * pixel, y - swatch / 2, 22.4 * pixel, swatch))
y -= row * 1.5

legend_row(unit_layers[("allocator", 0)], "allocator")
legend_row(unit_layers[("gather", 0)], "response gather")
legend_row(unit_layers[("registers", 0)], "register file and resets")
legend_row(buffer_layer, "buffers, cells of no unit")
legend_row(spare_layer, "spare cell groups")
legend_row(macro_layer, "SRAM macros")
top.shapes(clock_wire_layer).insert(db.Path([db.Point(round(legend_x * dbu), round(y * dbu)),
                                             db.Point(round((legend_x + swatch) * dbu), round(y * dbu))],
                                            wire_width))
write("clock trunk and H-tree", text_x, y)
y -= row
legend_row(clock_cell_layer, "trunk and tap buffers")
y -= row / 2
legend_row(None, "Unnamed logic takes the")
legend_row(None, "unit of its flip-flops.")
legend_row(None, "Pins: ticks in unit color,")
legend_row(None, "scan and reset pins gray.")
legend_row(None, "Fill and tap cells omitted.")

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
view.set_config("drop-small-cells", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, color, hollow, frame, width in layer_styles:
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
picture_bottom = min(die_bottom - margin, y - row / 2)
height = round((picture_top - picture_bottom) * scale)
view.zoom_box(db.DBox(picture_left, picture_bottom, picture_left + picture_width, picture_top))
view.save_image(arguments.png, arguments.width, height)

# ============================================================================
# Summary
# ============================================================================
by_kind = collections.Counter(kind)
voted = sum(1 for index in range(cell_count) if kind[index] == "logic" and unit[index] is not None)
print(f"cells drawn        {cell_count - by_kind['trunk'] - by_kind['spare']}")
print(f"  unit by name     {by_kind['named']}")
print(f"  unit by nets     {voted} in {rounds} rounds")
print(f"  buffers          {by_kind['buffer']}")
print(f"  no unit          {len(unassigned)}")
print(f"spare groups       {len(spare_groups)} of {by_kind['spare']} cells")
print(f"trunk buffers      {by_kind['trunk']}")
print(f"trunk wires        {len(trunk_wires)} segments")
print(f"macros             {len(macros)}")
print(f"pins               " + ", ".join(f"{edge} {count}" for edge, count in sorted(pin_counts.items())))
print(f"picture            {arguments.png}, {arguments.width} x {height}")
print(f"time               read {read_time:.1f} s, vote {vote_time:.1f} s, total {time.time() - start:.1f} s")
for name in unassigned:
    print(f"no unit: {name}")
