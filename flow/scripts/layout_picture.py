import argparse
import collections
import glob
import math
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draws the final layout with standard cells coloured by unit.")
parser.add_argument("def_path", help="final DEF")
parser.add_argument("netlist", help="final Verilog netlist")
parser.add_argument("png", help="picture to write")
parser.add_argument("--size", default="900x600", help="picture size in pixels, WIDTHxHEIGHT")
args = parser.parse_args()
width, height = (int(value) for value in args.size.split("x"))

# UNITS AND COLOURS
# Top-level instances in data-flow order. Cells of the clock muxes and reset synchronizers share one colour.
UNITS = [
    ("u_capture_input", "#0067a5"),
    ("u_ingress_fifo", "#f3c300"),
    ("u_frame_parser", "#be0032"),
    ("u_payload_aligner", "#8db600"),
    ("u_connection_cam", "#875692"),
    ("u_config_engine", "#f99379"),
    ("u_context_store", "#654522"),
    ("u_reorder_manager", "#a1caf1"),
    ("u_reorder_store", "#e25822"),
    ("u_marker_strip", "#008856"),
    ("u_boundary_tracker", "#f38400"),
    ("u_crc32c_check", "#3b4cc0"),
    ("u_ddp_decoder", "#dcd300"),
    ("u_region_lookup", "#b3446c"),
    ("u_record_builder", "#c2b280"),
    ("u_status_counters", "#2b3d26"),
    ("u_egress_fifo", "#e68fac"),
    ("u_record_output", "#882d17"),
]
CLOCK_RESET = "clock and reset"
CLOCK_RESET_COLOUR = "#222222"
NO_UNIT_COLOUR = "#b4b4b4"
HELPER = re.compile(r"^u_\w+_(clk_mux|rst_sync)$")
unit_order = {name: index for index, (name, colour) in enumerate(UNITS)}
unit_order[CLOCK_RESET] = len(UNITS)


def unit_of(instance):
    head, dot, _ = instance.partition(".")
    if not dot:
        return None
    if head in unit_order:
        return head
    if HELPER.match(head):
        return CLOCK_RESET
    return None


# CELL SIZES
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for path in glob.glob(os.path.join(lef_dir, "*.lef")):
    with open(path) as lef:
        text = lef.read()
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

# PLACEMENT FROM THE DEF
# Only the header and COMPONENTS are read. The routing that follows is most of the file.
placement = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
skipped_masters = re.compile(r"^(TAPCELL|FILLER|DECAP)")
cells = []
macros = []
rows = []
units_per_micron = 1000
die = None
with open(args.def_path) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = db.Box(*(int(value) for value in re.findall(r"-?\d+", line)[:4]))
        elif line.startswith("ROW "):
            fields = line.split()
            origin_x, origin_y, count_x, step_x = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
            rows.append((origin_x, origin_y, origin_x + count_x * step_x))
        elif line.startswith("COMPONENTS"):
            break
    statement = ""
    for line in def_file:
        if line.startswith("END COMPONENTS"):
            break
        statement += line.strip() + " "
        if not statement.rstrip().endswith(";"):
            continue
        match = placement.match(statement)
        statement = ""
        if not match or skipped_masters.match(match.group(2)):
            continue
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        size_x, size_y = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x, y = int(match.group(3)), int(match.group(4))
        box = (x, y, x + round(size_x * units_per_micron), y + round(size_y * units_per_micron))
        if master.startswith("fake"):
            macros.append((name, box))
        else:
            cells.append((name, box))

row_height = rows[1][1] - rows[0][1] if len(rows) > 1 else 270
core = db.Box(min(row[0] for row in rows), min(row[1] for row in rows),
              max(row[2] for row in rows), max(row[1] for row in rows) + row_height)

# CONNECTIVITY FROM THE NETLIST
index_of = {name: index for index, (name, box) in enumerate(cells + macros)}
label = [unit_of(name) for name, box in cells + macros]
named_count = sum(1 for unit in label[:len(cells)] if unit)

with open(args.netlist) as netlist:
    text = netlist.read()
instance_statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
clock_pin = re.compile(r"clk$", re.I)
buffer_master = re.compile(r"^(BUF|INV|HB)")
scan_pins = {"SE", "SI"}
net_members = collections.defaultdict(list)
clock_nets = set()
buffer_input = {}
for statement in text.split(";"):
    match = instance_statement.match(statement)
    if not match or match.group(1) in keywords:
        continue
    index = index_of.get(match.group(2).lstrip("\\"))
    pins = connection.findall(match.group(3))
    for pin, net in pins:
        if not net:
            continue
        if clock_pin.search(pin):
            clock_nets.add(net)
        elif index is not None and pin not in scan_pins:
            net_members[net].append(index)
    if buffer_master.match(match.group(1)):
        nets = dict(pins)
        buffer_input[nets.get("Y")] = nets.get("A")
del text

# Clock nets reach back from the clock pins through the buffers and inverters of the trees.
stack = list(clock_nets)
while stack:
    net = buffer_input.get(stack.pop())
    if net and net not in clock_nets:
        clock_nets.add(net)
        stack.append(net)

# UNIT PROPAGATION
# Colours of unnamed cells (_123456_, hold and repair buffers) are inferred: such a cell takes the most
# common unit among the cells that share a net with it, and the labels spread until nothing changes.
# Clock nets, scan pins and nets of more than 32 pins are left out, so clock and scan-enable trees stay grey.
MAX_PINS = 32
cell_nets = [[] for _ in label]
kept_nets = []
for net, members in net_members.items():
    if net in clock_nets or len(members) < 2 or len(members) > MAX_PINS:
        continue
    for member in members:
        cell_nets[member].append(len(kept_nets))
    kept_nets.append(members)
del net_members

frontier = {index for index, unit in enumerate(label) if unit is None}
rounds = 0
while frontier:
    updates = {}
    for index in frontier:
        votes = collections.Counter()
        for net in cell_nets[index]:
            for other in kept_nets[net]:
                if other != index and label[other] is not None:
                    votes[label[other]] += 1
        if votes:
            updates[index] = max(votes, key=lambda unit: (votes[unit], -unit_order[unit]))
    if not updates:
        break
    rounds += 1
    for index, unit in updates.items():
        label[index] = unit
    frontier = {other for index in updates for net in cell_nets[index] for other in kept_nets[net]
                if label[other] is None}

grey_count = sum(1 for unit in label[:len(cells)] if unit is None)
print(f"standard cells drawn: {len(cells)}")
print(f"  unit from the instance name: {named_count}")
print(f"  unit by propagation: {len(cells) - named_count - grey_count} ({rounds} rounds)")
print(f"  no unit, drawn grey: {grey_count}")


# PICTURE LAYOUT
# Drawn in DEF units. The legend sits under the die, and the scale is set so that both fill the picture.
MARGIN = 10
LEGEND_ROWS = 4
LEGEND_ROW = 20
TEXT_HEIGHT = 12
legend_height = LEGEND_ROWS * LEGEND_ROW + MARGIN
pixel = max(die.width() / (width - 2 * MARGIN), die.height() / (height - 2 * MARGIN - legend_height))
scene = db.Box(round(die.center().x - width * pixel / 2), round(die.top + MARGIN * pixel - height * pixel),
               round(die.center().x + width * pixel / 2), round(die.top + MARGIN * pixel))

picture = db.Layout()
picture.dbu = 1 / units_per_micron
canvas = picture.create_cell("picture")
font = db.TextGenerator.default_generator()


def caption_shapes(caption, text_height):
    return font.text(caption, picture.dbu, text_height * picture.dbu / font.dheight())


fills = {}
cell_layers = {}
for number, (unit, colour) in enumerate(UNITS + [(CLOCK_RESET, CLOCK_RESET_COLOUR), (None, NO_UNIT_COLOUR)]):
    cell_layers[unit] = picture.layer(number, 0)
    fills[cell_layers[unit]] = colour
for (name, box), unit in zip(cells, label):
    canvas.shapes(cell_layers[unit]).insert(db.Box(*box))

outline_layer = picture.layer(100, 0)
ring = db.Region(core.enlarged(round(2 * pixel))) - db.Region(core)
canvas.shapes(outline_layer).insert(ring)

# MACROS
# A macro is named by the first word of its unit, or by the last word where another unit begins with the
# same word (reorder), and by the last number in its own instance name (u_bank_3).
macro_layer = picture.layer(101, 0)
text_layer = picture.layer(102, 0)
first_words = collections.Counter(name[2:].split("_")[0] for name, colour in UNITS)
for name, box in macros:
    macro_box = db.Box(*box)
    canvas.shapes(macro_layer).insert(macro_box)
    unit_words = name.split(".")[0][2:].split("_")
    word = unit_words[0] if first_words[unit_words[0]] == 1 else unit_words[-1]
    numbers = re.findall(r"\d+", name.split(".")[1])
    caption = word + (" " + numbers[-1] if numbers else "")
    along = max(macro_box.width(), macro_box.height())
    across = min(macro_box.width(), macro_box.height())
    text_height = min(TEXT_HEIGHT * pixel, across * 0.6, along * 0.9 / len(caption) * font.dheight() / font.dwidth())
    glyphs = caption_shapes(caption, text_height)
    if macro_box.height() > macro_box.width():
        glyphs.transform(db.Trans(db.Trans.R90))
    glyphs.move(macro_box.center() - glyphs.bbox().center())
    canvas.shapes(text_layer).insert(glyphs)

# LEGEND
# Entries run down the columns in data-flow order. Columns are as wide as their longest caption, and the
# text shrinks if the legend is wider than the picture.
legend_entries = [(name[2:].replace("_", " "), colour) for name, colour in UNITS]
legend_entries += [(CLOCK_RESET, CLOCK_RESET_COLOUR), ("no unit", NO_UNIT_COLOUR)]
columns = [legend_entries[start:start + LEGEND_ROWS] for start in range(0, len(legend_entries), LEGEND_ROWS)]
longest = [max(len(caption) for caption, colour in column) for column in columns]
legend_text = min(TEXT_HEIGHT, (width - 2 * MARGIN - len(columns) * 36) / sum(longest) * font.dheight() / font.dwidth())
column_widths = [(36 + characters * legend_text * font.dwidth() / font.dheight()) * pixel for characters in longest]
left = round(die.center().x - sum(column_widths) / 2)
for column, column_width in zip(columns, column_widths):
    for row, (caption, colour) in enumerate(column):
        middle = round(die.bottom - (MARGIN + (row + 0.5) * LEGEND_ROW) * pixel)
        half = round(5 * pixel)
        layer = picture.layer(200 + len(fills), 0)
        fills[layer] = colour
        canvas.shapes(layer).insert(db.Box(left, middle - half, left + 2 * half, middle + half))
        glyphs = caption_shapes(caption, legend_text * pixel)
        glyphs.move(db.Vector(left + round(16 * pixel), middle - glyphs.bbox().center().y))
        canvas.shapes(text_layer).insert(glyphs)
    left += round(column_width)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()


def show(layer, colour, frame=None):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


for layer, colour in fills.items():
    show(layer, colour)
show(macro_layer, "#e6ebf2", "#2b3a55")
show(outline_layer, "#000000")
show(text_layer, "#111111")

view.max_hier()
view.save_image_with_options(args.png, width, height, 0, 3, 0, scene.to_dtype(picture.dbu), False)
