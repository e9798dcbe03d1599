import argparse
import json
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--release-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--cone", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--title", default="ECO 1 on release 1.0")
parser.add_argument("--target", default="make eco1-picture")
parser.add_argument("--width", type=int, default=1100)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco_picture: {message}")


for path in [args.release_def, args.eco_def, args.cone] + args.lef:
    if not os.path.isfile(path):
        fail(f"{path} not found")

with open(args.cone) as handle:
    cone = json.load(handle)
# A metal-only change adds no cell: its cut names the spares that it wires and the registers it feeds.
metal_only = "spares_used" in cone
if metal_only:
    registers = sorted(entry["instance"] for entry in cone.get("registers", {}).values())
    cone_added = set(cone["spares_used"])
else:
    registers = sorted(cone.get("register_inputs", {}))
    cone_added = set(cone.get("added", {}))
if not registers:
    fail(f"{args.cone} names no rewired register")

# DEF TEXT
# Each net's routing is kept as a digest of its sorted statements, so that the order the router wrote them in
# does not count as a change.
SKIPPED_MASTERS = ("FILLER", "TAPCELL")


def unescape(name):
    return name.replace("\\", "")


def read_def_text(path):
    masters = {}
    places = {}
    routing = {}
    routed = set()
    data_nets = {register: [] for register in registers}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                if statement:
                    fail(f"{path}: unterminated statement before {line.strip()}")
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: cannot parse {text[:80]}")
            name = unescape(fields[1])
            if section == "components":
                masters[name] = fields[2]
                place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                places[name] = place.groups() if place else None
                continue
            if re.search(r"\+\s*(FIXED|COVER|NOSHIELD)\b", text):
                fail(f"{path}: net {name} has wiring other than ROUTED, which is not compared")
            head, _, route = text.partition("+ ROUTED")
            segments = sorted(segment.strip() for segment in route.rstrip(" ;").split(" NEW "))
            routing[name] = hash(tuple(segments))
            if route.strip(" ;"):
                routed.add(name)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for instance, pin in pins:
                instance = unescape(instance)
                if instance in data_nets and pin == "D":
                    data_nets[instance].append(name)
    if not masters or not routing:
        fail(f"{path} has no COMPONENTS or no NETS section")
    return masters, places, routing, routed, data_nets


release_masters, release_places, release_routing, _, release_data = read_def_text(args.release_def)
eco_masters, eco_places, eco_routing, eco_routed, eco_data = read_def_text(args.eco_def)

# CHANGED CELLS AND NETS
for register in registers:
    for path, masters, data in ((args.release_def, release_masters, release_data), (args.eco_def, eco_masters, eco_data)):
        if register not in masters:
            fail(f"register {register} not in {path}")
        if len(data[register]) != 1:
            fail(f"register {register} has {len(data[register])} nets on its D pin in {path}")


def logic(masters):
    return {name for name, master in masters.items() if not master.startswith(SKIPPED_MASTERS)}


release_cells = logic(release_masters)
eco_cells = logic(eco_masters)
added = eco_cells - release_cells
removed = release_cells - eco_cells
if metal_only:
    if added or removed:
        fail(f"a metal-only change added {len(added)} and removed {len(removed)} cells")
    added = cone_added & eco_cells
if not added and not removed:
    fail(f"no changed cell between {args.release_def} and {args.eco_def}")
kept = release_cells & eco_cells
remastered = sorted(name for name in kept if release_masters[name] != eco_masters[name])
if remastered:
    fail(f"cells changed master, which the picture does not show: {len(remastered)} (first {remastered[0]})")
moved = sorted(name for name in kept if release_places[name] != eco_places[name])
if moved:
    fail(f"cells moved, which the picture does not show: {len(moved)} (first {moved[0]})")
for register in registers:
    if release_data[register] == eco_data[register]:
        fail(f"register {register} keeps its D net {eco_data[register][0]}")

new_nets = set(eco_routing) - set(release_routing)
gone_nets = set(release_routing) - set(eco_routing)
rerouted = {name for name in set(eco_routing) & set(release_routing) if eco_routing[name] != release_routing[name]}
changed_nets = new_nets | rerouted
unrouted = changed_nets - eco_routed

# LAYOUTS
# Release 1.0 is read only for the boxes of the removed cells, then dropped.
def read_layout(path):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.instance_property_name = "inst"
    config.net_property_name = "net"
    config.macro_resolution_mode = 1
    config.produce_fills = False
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 5
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 6
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def outline_layer(layout, path):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            return index
    fail(f"no OUTLINE layer in {path}")


def instance_boxes(layout, path, wanted):
    layer = outline_layer(layout, path)
    boxes = {}
    macros = []
    for cell in layout.each_cell():
        if cell.name.startswith(SKIPPED_MASTERS):
            continue
        for parent in cell.each_parent_inst():
            instance = parent.child_inst()
            name = instance.property("inst")
            if name is None:
                continue
            name = unescape(str(name))
            if cell.name.startswith("fakeram"):
                macros.append(instance.bbox(layer))
            if name in wanted:
                boxes[name] = instance.bbox(layer)
    missing = sorted(wanted - set(boxes))
    if missing:
        fail(f"{len(missing)} cells not placed in {path} (first {missing[0]})")
    return boxes, macros


release_layout = read_layout(args.release_def)
removed_boxes, _ = instance_boxes(release_layout, args.release_def, removed)
release_layout = None

eco_layout = read_layout(args.eco_def)
eco_top = eco_layout.top_cell()
added_boxes, macro_boxes = instance_boxes(eco_layout, args.eco_def, added | set(registers))
register_boxes = [added_boxes.pop(register) for register in registers]
if not macro_boxes:
    fail(f"no macros in {args.eco_def}")
eco_outline = outline_layer(eco_layout, args.eco_def)
outline = list(eco_top.shapes(eco_outline).each())
if len(outline) != 1:
    fail(f"expected one die outline in {args.eco_def}, found {len(outline)}")
die = outline[0].box

# WIRES OF THE CHANGED NETS
wires = db.Region()
drawn_nets = set()
for index in eco_layout.layer_indexes():
    if not re.fullmatch(r"M\d+", eco_layout.get_info(index).name):
        continue
    for shape in eco_top.shapes(index).each():
        net = shape.property("net")
        if net is None:
            continue
        net = unescape(str(net))
        if net in changed_nets:
            wires.insert(shape.polygon)
            drawn_nets.add(net)
undrawn = sorted(changed_nets - unrouted - drawn_nets)
if undrawn:
    fail(f"{len(undrawn)} routed nets have no wire in {args.eco_def} (first {undrawn[0]})")

# PICTURE LAYOUT
picture = db.Layout()
picture.dbu = eco_layout.dbu
canvas = picture.create_cell("eco")
um = round(1 / eco_layout.dbu)
styles = []


def new_layer(name, fill, frame, pattern=1, width=1):
    index = picture.layer(db.LayerInfo(len(styles) + 1, 0, name))
    styles.append((index, fill, frame, pattern, width))
    return canvas.shapes(index)


# Layers are created from the bottom up. Pattern 1 is hollow, so markers, frames and the die have no fill.
ADDED = 0x0072b2
REMOVED = 0xd55e00
REGISTER = 0x009e73
WIRE = 0x56b4e9
die_layer = new_layer("die", 0xffffff, 0x505050)
macro_layer = new_layer("macros", 0xf0f0f0, 0xc8c8c8, 0, 1)
context_layer = new_layer("other cells", 0xffffff, 0xc0c0c0)
wire_layer = new_layer("wires", WIRE, WIRE, 0, 1)
# The zooms draw the wires paler, because there they are wide enough to hide the cells below.
zoom_wire_layer = new_layer("zoom wires", 0xc4e2f6, 0xa8d4f0, 0, 1)
added_fill_layer = new_layer("added cells", ADDED, ADDED, 0, 1)
register_fill_layer = new_layer("register cell", REGISTER, REGISTER, 0, 1)
added_layer = new_layer("added", ADDED, ADDED, 1, 2)
removed_layer = new_layer("removed", REMOVED, REMOVED, 1, 2)
register_layer = new_layer("register", REGISTER, REGISTER, 1, 3)
# Layers holding text have no frame, which would mark each text's origin with a dot.
text_layer = new_layer("text", 0x202020, 0x202020, 0, 0)


def add_text(string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    text = db.Text(string, db.Trans(x, y))
    text.halign = halign
    text.valign = valign
    text_layer.insert(text)


# DIE, MACROS AND WIRES
die_layer.insert(die)
for box in macro_boxes:
    macro_layer.insert(box)
wires = wires.merged()
wire_layer.insert(wires)

# MARKERS
# A standard cell is a pixel or less at this scale, so each one gets a fixed square around its centre.
MARKER = round(3 * um)
REGISTER_MARKER = round(6 * um)


def marker(box, size):
    centre = box.center()
    return db.Box(centre.x - size // 2, centre.y - size // 2, centre.x + size // 2, centre.y + size // 2)


for box in added_boxes.values():
    added_layer.insert(marker(box, MARKER))
for box in removed_boxes.values():
    removed_layer.insert(marker(box, MARKER))
for register, box in zip(registers, register_boxes):
    register_layer.insert(marker(box, REGISTER_MARKER))
    add_text(register, box.center().x, box.bottom - REGISTER_MARKER, halign=db.HAlign.HAlignCenter,
             valign=db.VAlign.VAlignTop)

# CLUSTERS
# Changed cells closer than LINK to one another form a cluster, and the largest clusters get a zoom below the die.
LINK = 8 * um
ZOOM_MINIMUM = 4
ZOOM_LIMIT = 4
changed_boxes = list(added_boxes.values()) + list(removed_boxes.values()) + register_boxes
owner = list(range(len(changed_boxes)))


def root(index):
    while owner[index] != index:
        owner[index] = owner[owner[index]]
        index = owner[index]
    return index


for first in range(len(changed_boxes)):
    for second in range(first + 1, len(changed_boxes)):
        distance = changed_boxes[first].center().distance(changed_boxes[second].center())
        if distance < LINK:
            owner[root(first)] = root(second)
clusters = {}
for index, box in enumerate(changed_boxes):
    clusters.setdefault(root(index), []).append(box)
clusters = sorted(clusters.values(), key=len, reverse=True)
zoomed = [members for members in clusters if len(members) >= ZOOM_MINIMUM][:ZOOM_LIMIT]
zoomed.sort(key=lambda members: min(box.left for box in members))

# ZOOMS
# Each zoom shows every cell in its window as drawn, with the removed cells as outlines where they stood.
PANEL_HEIGHT = round(70 * um)
PANEL_GAP = round(8 * um)
CAPTION = round(6 * um)
PAD = round(1.5 * um)
panel_width = 0
if zoomed:
    panel_width = min((die.width() - (len(zoomed) - 1) * PANEL_GAP) // len(zoomed), round(1.6 * PANEL_HEIGHT))
panel_top = die.bottom - PANEL_GAP - CAPTION
for number, members in enumerate(zoomed):
    letter = chr(ord("A") + number)
    extent = db.Box()
    for box in members:
        extent += box
    extent = extent.enlarged(PAD, PAD)
    scale = min(panel_width / extent.width(), PANEL_HEIGHT / extent.height())
    centre = extent.center()
    half_width = round(panel_width / scale / 2)
    half_height = round(PANEL_HEIGHT / scale / 2)
    window = db.Box(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
    panel = db.Box(die.left + number * (panel_width + PANEL_GAP), panel_top - PANEL_HEIGHT,
                   die.left + number * (panel_width + PANEL_GAP) + panel_width, panel_top)
    transform = db.ICplxTrans(scale, 0, False, panel.left - round(window.left * scale),
                              panel.bottom - round(window.bottom * scale))

    die_layer.insert(panel)
    die_layer.insert(window)
    for instance in eco_top.each_overlapping_inst(window):
        box = instance.bbox(eco_outline)
        if box.empty() or instance.cell.name.startswith(SKIPPED_MASTERS + ("fakeram",)):
            continue
        context_layer.insert((box & window).transformed(transform))
    for box in added_boxes.values():
        if box.overlaps(window):
            added_fill_layer.insert((box & window).transformed(transform))
    for box in register_boxes:
        if box.overlaps(window):
            register_fill_layer.insert((box & window).transformed(transform))
    zoom_wire_layer.insert((wires & db.Region(window)).transformed(transform))
    for box in removed_boxes.values():
        if box.overlaps(window):
            removed_layer.insert((box & window).transformed(transform))

    add_text(letter, window.left, window.top + um, valign=db.VAlign.VAlignBottom)
    add_text(f"{letter}: {len(members)} cells, x {window.left / um:.0f}-{window.right / um:.0f} "
             f"y {window.bottom / um:.0f}-{window.top / um:.0f} um", panel.left, panel.top + CAPTION // 2)

# TITLE AND LEGEND
add_text(f"{args.title}: changed cells and nets", die.left, die.top + round(12 * um), valign=db.VAlign.VAlignBottom)
add_text(f"{args.eco_def} against {args.release_def}", die.left, die.top + round(4 * um),
         valign=db.VAlign.VAlignBottom)

from_cone = len(added & cone_added)
legend = [(f"spares wired {len(added)}", added_layer, MARKER)] if metal_only else [
    (f"added {len(added)}", added_layer, MARKER),
    (f"  {from_cone} of the cone", None, 0),
    (f"  {len(added) - from_cone} from repair", None, 0),
    (f"removed {len(removed)}", removed_layer, MARKER),
]
legend += [
    (f"register {len(registers)}", register_layer, REGISTER_MARKER),
    (f"nets re-routed {len(changed_nets)}", wire_layer, 0),
    (f"  {len(new_nets)} new", None, 0),
    (f"  {len(unrouted)} with no wire", None, 0),
    ("macros", macro_layer, 0),
]
if zoomed:
    legend.append(("other cells (zoom)", context_layer, 0))
legend_x = die.right + round(8 * um)
swatch_width = round(6 * um)
line = round(9 * um)
for position, (name, shapes, size) in enumerate(legend):
    y = die.top - round(10 * um) - position * line
    if shapes is wire_layer:
        shapes.insert(db.Box(legend_x, y - um // 2, legend_x + swatch_width, y + um // 2))
    elif size:
        middle = legend_x + swatch_width // 2
        shapes.insert(db.Box(middle - size // 2, y - size // 2, middle + size // 2, y + size // 2))
    elif shapes is not None:
        shapes.insert(db.Box(legend_x, y - 2 * um, legend_x + swatch_width, y + 2 * um))
    add_text(name, legend_x + swatch_width + round(3 * um), y)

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

bottom = panel_top - PANEL_HEIGHT if zoomed else die.bottom
view_box = db.Box(die.left - round(6 * um), bottom - round(6 * um), die.right + round(80 * um), die.top + round(22 * um))
view.zoom_box(view_box.to_dtype(eco_layout.dbu))
height = round(args.width * view_box.height() / view_box.width())
if os.path.exists(args.png):
    os.remove(args.png)
view.save_image(args.png, args.width, height)
if not os.path.isfile(args.png):
    fail(f"no picture written to {args.png}")

# SOURCE NOTE
# The PNG names its generator in a text chunk after the header, since it has no line to hold a comment.
with open(args.png, "rb") as handle:
    data = handle.read()
note = f"Generated by {args.target} from {args.eco_def} and {args.release_def}".encode()
chunk = b"Comment\0" + note
text_chunk = struct.pack(">I", len(chunk)) + b"tEXt" + chunk + struct.pack(">I", zlib.crc32(b"tEXt" + chunk))
header_end = 8 + 8 + 13 + 4
with open(args.png, "wb") as handle:
    handle.write(data[:header_end] + text_chunk + data[header_end:])

# SUMMARY
print(f"eco_picture: {len(added)} added ({from_cone} of the cone, {len(added) - from_cone} from repair), "
      f"{len(removed)} removed, {len(registers)} rewired register")
for register in registers:
    print(f"eco_picture: {register} D {release_data[register][0]} -> {eco_data[register][0]}")
print(f"eco_picture: {len(changed_nets)} nets re-routed ({len(rerouted)} changed, {len(new_nets)} new, "
      f"{len(unrouted)} with no wire), {len(gone_nets)} nets gone")
cone_absent = sorted(cone_added - added)
if cone_absent:
    print(f"eco_picture: {len(cone_absent)} cells of the cone are not in the ECO DEF: {' '.join(cone_absent)}")
print(f"eco_picture: {len(zoomed)} zooms, of {', '.join(str(len(members)) for members in zoomed)} cells")
print(f"eco_picture: {args.png} {args.width}x{height}, {os.path.getsize(args.png)} bytes")
