import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1100)
args = parser.parse_args()

for path in [args.def_file] + args.lef:
    if not os.path.isfile(path):
        sys.exit(f"layout_picture: {path} not found")

# READ THE DEF
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.instance_property_name = "inst"
config.macro_resolution_mode = 1
config.special_routing_suffix = ".SPNET"
config.special_routing_datatype = 5
config.via_geometry_suffix = ".VIA"
config.via_geometry_datatype = 6
config.produce_fills = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()


def layer(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    sys.exit(f"layout_picture: no layer {name} in {args.def_file}")


outline_layer = layer("OUTLINE")
outline = list(top.shapes(outline_layer).each())
if len(outline) != 1:
    sys.exit(f"layout_picture: expected one die outline, found {len(outline)}")
die = outline[0].box

# MACROS
# The pairs are found by instance name, so that a renamed or missing macro stops the picture.
PAIRS = ["prp0", "prp1", "cq", "sq0", "sq1", "sq2", "sq3"]
pair_pattern = re.compile(r"u_pair_(\w+)\.u_sram_(west|east)\.u_macro$")
cid_pattern = re.compile(r"u_cid_table\.u_bank([01])\.u_macro$")
pair_macros = {}
cid_macros = {}
cell_boxes = []
for cell in layout.each_cell():
    if cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        name = instance.property("inst")
        if name is None:
            continue
        name = str(name).replace("\\", "")
        if cell.name.startswith("fakeram"):
            pair = pair_pattern.search(name)
            cid = cid_pattern.search(name)
            if pair and pair.group(1) in PAIRS and cell.name == "fakeram_256x128":
                pair_macros[(pair.group(1), pair.group(2))] = instance.bbox(outline_layer)
            elif cid and cell.name == "fakeram7_256x34":
                cid_macros[int(cid.group(1))] = instance.bbox(outline_layer)
            else:
                sys.exit(f"layout_picture: unexpected macro {name} ({cell.name})")
        else:
            cell_boxes.append(instance.bbox(outline_layer))

if len(pair_macros) != 14 or len(cid_macros) != 2:
    sys.exit(f"layout_picture: found {len(pair_macros)} pair macros and {len(cid_macros)} CID macros, expected 14 and 2")
if not cell_boxes:
    sys.exit("layout_picture: no standard cells placed")

# PINS BY INTERFACE
# Each group gets a colour and one label outside its edge. A signal port that fits no group stops the picture.
GROUPS = [
    ("pass-through\nin, credit out", r"pt_in_data|pt_cr_out", 0xd62728),
    ("pass-through\nout, credit in", r"pt_out_data|pt_cr_in", 0xd62728),
    ("RAID core", r"rc_\w+", 0x9467bd),
    ("AXI slave", r"s_axi_\w+", 0x1f77b4),
    ("AXI master", r"m_axi_\w+", 0x2ca02c),
    ("APB, pclk", r"apb_\w+|pclk|presetn", 0xff7f0e),
    ("clk, rst_n, scan_en", r"clk|rst_n|scan_en", 0xe7298a),
    ("scan chains, test_mode", r"scan_in|scan_out|test_mode", 0x8c564b),
]
SUPPLY = {"VDD", "VSS"}
group_pins = {label: [] for label, _, _ in GROUPS}
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".LABEL"):
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text():
            continue
        port = re.sub(r"\[\d+\]$", "", shape.text.string)
        if port in SUPPLY:
            continue
        matches = [label for label, pattern, _ in GROUPS if re.fullmatch(pattern, port)]
        if len(matches) != 1:
            sys.exit(f"layout_picture: port {shape.text.string} matches {len(matches)} pin groups")
        group_pins[matches[0]].append(shape.text.trans.disp)
for label, pins in group_pins.items():
    if not pins:
        sys.exit(f"layout_picture: no pins in group {label}")


def edge_of(point):
    distances = {
        "west": point.x - die.left,
        "east": die.right - point.x,
        "south": point.y - die.bottom,
        "north": die.top - point.y,
    }
    return min(distances, key=distances.get)


# PICTURE LAYOUT
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("floorplan")
um = round(1 / layout.dbu)
styles = []


def new_layer(name, fill, frame, pattern=0, width=1):
    index = picture.layer(db.LayerInfo(len(styles) + 1, 0, name))
    styles.append((index, fill, frame, pattern, width))
    return canvas.shapes(index)


# Layers are created from the bottom up, and each one is drawn over those before it.
die_layer = new_layer("die", 0xffffff, 0x404040, 1)

# Cell density in bins of twelve rows, one shade for each fifth of the bin's area.
DENSITY_COLOURS = [0xe4e8ee, 0xc6cfdb, 0xa3b1c4, 0x7d8ea8, 0x58698a]
density_layers = [new_layer(f"density {step}", colour, colour) for step, colour in enumerate(DENSITY_COLOURS)]
macro_layer = new_layer("macros", 0xf1e6cc, 0x7a5c2e)
# The top routing is drawn without frames in sparse lines along each layer's direction, so that it stays faint.
m6_layer = new_layer("M6", 0x40a040, 0x40a040, 40, 0)
m7_layer = new_layer("M7", 0xe08a20, 0xe08a20, 35, 0)
pin_layers = {}
for label, _, colour in GROUPS:
    pin_layers.setdefault(colour, new_layer(f"pins {colour:06x}", colour, colour, 0, 0))
# Layers holding text have no frame, which would mark each text's origin with a dot.
text_dark = new_layer("text", 0x202020, 0x202020, 0, 0)

# DIE AND ROUTING
die_layer.insert(die)
for name, shapes in (("M6", m6_layer), ("M7", m7_layer)):
    shapes.insert(db.Region(top.begin_shapes_rec(layer(name))).merged())

# CELL DENSITY
# Each cell's area is split over the bins it overlaps.
bin_size = round(12 * 0.27 * um)
columns = (die.width() + bin_size - 1) // bin_size
rows = (die.height() + bin_size - 1) // bin_size
area = [[0] * columns for _ in range(rows)]
for box in cell_boxes:
    for row in range((box.bottom - die.bottom) // bin_size, (box.top - 1 - die.bottom) // bin_size + 1):
        for column in range((box.left - die.left) // bin_size, (box.right - 1 - die.left) // bin_size + 1):
            x = die.left + column * bin_size
            y = die.bottom + row * bin_size
            area[row][column] += (box & db.Box(x, y, x + bin_size, y + bin_size)).area()
for row in range(rows):
    for column in range(columns):
        share = area[row][column] / (bin_size * bin_size)
        if share < 0.05:
            continue
        step = min(int(share * len(DENSITY_COLOURS)), len(DENSITY_COLOURS) - 1)
        x = die.left + column * bin_size
        y = die.bottom + row * bin_size
        density_layers[step].insert(db.Box(x, y, x + bin_size, y + bin_size))

# MACROS AND THEIR NAMES
def add_text(shapes, string, x, y, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
    text = db.Text(string, db.Trans(x, y))
    text.halign = halign
    text.valign = valign
    shapes.insert(text)


for (pair, side), box in pair_macros.items():
    macro_layer.insert(box)
    add_text(text_dark, side[0].upper(), box.center().x, box.bottom + round(20 * um))
for pair in PAIRS:
    west = pair_macros[(pair, "west")]
    east = pair_macros[(pair, "east")]
    add_text(text_dark, pair.upper(), (west.right + east.left) // 2, west.center().y)
for bank, box in cid_macros.items():
    macro_layer.insert(box)
    add_text(text_dark, str(bank), box.center().x, box.bottom + round(6 * um))
cid_box = cid_macros[0] + cid_macros[1]
add_text(text_dark, "CID", cid_box.center().x, cid_box.center().y)

# PIN MARKS AND LABELS
tick_length = round(5 * um)
tick_width = round(1.0 * um)
gap = round(2 * um)
for label, _, colour in GROUPS:
    shapes = pin_layers[colour]
    edges = {edge_of(point) for point in group_pins[label]}
    if len(edges) != 1:
        sys.exit(f"layout_picture: pins of {label} lie on the {' and '.join(sorted(edges))} edges")
    edge = edges.pop()
    along = [point.y if edge in ("west", "east") else point.x for point in group_pins[label]]
    middle = (min(along) + max(along)) // 2
    half = tick_width // 2
    for position in along:
        if edge == "west":
            shapes.insert(db.Box(die.left - tick_length, position - half, die.left, position + half))
        elif edge == "east":
            shapes.insert(db.Box(die.right, position - half, die.right + tick_length, position + half))
        elif edge == "south":
            shapes.insert(db.Box(position - half, die.bottom - tick_length, position + half, die.bottom))
        else:
            shapes.insert(db.Box(position - half, die.top, position + half, die.top + tick_length))
    offset = tick_length + gap
    if edge == "west":
        add_text(shapes, label, die.left - offset, middle, halign=db.HAlign.HAlignRight)
    elif edge == "east":
        add_text(shapes, label, die.right + offset, middle, halign=db.HAlign.HAlignLeft)
    elif edge == "south":
        add_text(shapes, label, middle, die.bottom - offset, valign=db.VAlign.VAlignTop)
    else:
        add_text(shapes, label, middle, die.top + offset, valign=db.VAlign.VAlignBottom)

# LEGEND
# The legend is stacked in the east margin below the pass-through pins.
legend_x = die.right + round(8 * um)
line = round(8 * um)
swatch = db.Box(0, 0, round(8 * um), round(6 * um))
legend = [("cell area", None)]
legend += [(f"{max(5, 20 * step)}-{20 * step + 20}%", shapes) for step, shapes in enumerate(density_layers)]
legend += [("M6", m6_layer), ("M7", m7_layer)]
for position, (name, shapes) in enumerate(legend):
    y = die.bottom + round(80 * um) - (position + (position > 5)) * line
    if shapes is not None:
        shapes.insert(swatch.moved(legend_x, y - swatch.height() // 2))
        add_text(text_dark, name, legend_x + swatch.width() + gap, y, halign=db.HAlign.HAlignLeft)
    else:
        add_text(text_dark, name, legend_x, y, halign=db.HAlign.HAlignLeft)

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("drawing-workers", "2")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, pattern, width in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

margin_x = round(56 * um)
margin_y = round(18 * um)
window = db.Box(die.left - margin_x, die.bottom - margin_y, die.right + margin_x, die.top + margin_y)
view.zoom_box(window.to_dtype(layout.dbu))
height = round(args.width * window.height() / window.width())
if os.path.exists(args.png):
    os.remove(args.png)
view.save_image(args.png, args.width, height)
if not os.path.isfile(args.png):
    sys.exit(f"layout_picture: no picture written to {args.png}")

# SOURCE NOTE
# The PNG carries its origin in a text chunk after the header, since it has no first line to hold a comment.
with open(args.png, "rb") as handle:
    data = handle.read()
note = f"Generated by make picture from {args.def_file}".encode()
chunk = b"Comment\0" + note
text_chunk = struct.pack(">I", len(chunk)) + b"tEXt" + chunk + struct.pack(">I", zlib.crc32(b"tEXt" + chunk))
header_end = 8 + 8 + 13 + 4
with open(args.png, "wb") as handle:
    handle.write(data[:header_end] + text_chunk + data[header_end:])
print(f"layout_picture: {args.png} {args.width}x{height}, {len(cell_boxes)} cells, {sum(map(len, group_pins.values()))} signal pins")
