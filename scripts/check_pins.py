import argparse
import re
import sys

EDGES = ["west", "north", "east", "south"]

# SIDES AND LAYERS OF THE FLOORPLAN
# The first pattern that matches a pin gives its edge. West and east pins stand on the horizontal layers, north and
# south pins on the vertical ones.
SIDES = [
    (r"pt_in_data|pt_cr_out|rc_", "west"),
    (r"pt_out_data|pt_cr_in", "east"),
    (r"s_axi_|m_axi_", "south"),
    (r"apb_|pclk$|presetn$|scan_in|scan_out|test_mode$|clk$|rst_n$|scan_en$", "north"),
]
LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SUPPLY_LAYERS = {"M9"}
TOLERANCE_UM = 0.001

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def stop(message):
    print("check-pins: FAIL " + message)
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# DEF PINS
# Orientations turn a pin's shapes about its placed point, as in the DEF standard.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        stop(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = {}
    for number, block in enumerate(re.split(r"^\s*- ", section.group(2), flags=re.M)[1:], 1):
        head = re.match(r"(\S+) \+ NET \S+(.*)", block)
        if not head:
            stop(f"{path}: pin {number} cannot be read: {block[:60]}")
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        shapes = []
        for port in re.split(r"\+ PORT", block)[1:]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not placed or not layers or placed.group(3) not in TURNS:
                stop(f"{path}: pin {name} has a port without a place, a shape or a known orientation")
            x0, y0 = int(placed.group(1)), int(placed.group(2))
            turn = TURNS[placed.group(3)]
            for layer, *corners in layers:
                a = turn(int(corners[0]), int(corners[1]))
                b = turn(int(corners[2]), int(corners[3]))
                shapes.append((layer, round((x0 + min(a[0], b[0])) / scale, 4), round((y0 + min(a[1], b[1])) / scale, 4),
                               round((x0 + max(a[0], b[0])) / scale, 4), round((y0 + max(a[1], b[1])) / scale, 4)))
        if not direction or not shapes:
            stop(f"{path}: pin {name} has no direction or no shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                      "shapes": sorted(shapes)}
    if len(pins) != int(section.group(1)):
        stop(f"{path}: {len(pins)} pins read where the section holds {section.group(1)}")
    return die, pins


# LEF PINS
def lef_pins(path):
    text = read(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        stop(f"{path}: no MACRO")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2), re.M)
    if not size:
        stop(f"{path}: no SIZE")
    pins = {}
    order = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                values = re.fullmatch(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
                if not values or layer is None:
                    stop(f"{path}: pin {name}: unparsed line: {line}")
                box = [float(value) for value in values.groups()]
                shapes.append((layer, round(min(box[0], box[2]), 4), round(min(box[1], box[3]), 4),
                               round(max(box[0], box[2]), 4), round(max(box[1], box[3]), 4)))
            elif line not in ("PORT", "END") and not re.fullmatch(r"(DIRECTION|USE|SHAPE|CLASS) \w+ ;", line):
                stop(f"{path}: pin {name}: unparsed line: {line}")
        if not direction or not shapes:
            stop(f"{path}: pin {name} has no direction or no shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                      "shapes": sorted(shapes)}
        order.append(name)
    if not order:
        stop(f"{path}: no pins")
    return (float(size.group(1)), float(size.group(2))), pins, order


# ORDER
# Edges clockwise from the west: the west edge from south to north, the north edge from west to east, the east edge
# from north to south and the south edge from east to west. On each edge the buses follow in the order their first
# pin is met on that walk, and a bus's bits in the order they stand. Supply pins come last.
def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def place(pin, width, height):
    boxes = pin["shapes"]
    x = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    y = sum((box[2] + box[4]) / 2 for box in boxes) / len(boxes)
    distance = {"west": x, "north": height - y, "east": width - x, "south": y}
    edge = min(distance, key=distance.get)
    along = {"west": y, "north": x, "east": -y, "south": -x}[edge]
    return edge, along, distance[edge]


def expected_order(pins, width, height):
    signal = [name for name in pins if pins[name]["use"] not in ("POWER", "GROUND")]
    supply = [name for name in pins if pins[name]["use"] in ("POWER", "GROUND")]
    walk = sorted(signal, key=lambda name: (EDGES.index(place(pins[name], width, height)[0]),
                                            place(pins[name], width, height)[1], name))
    first = {}
    for name in walk:
        first.setdefault((place(pins[name], width, height)[0], bus_of(name)), len(first))
    walk.sort(key=lambda name: (EDGES.index(place(pins[name], width, height)[0]),
                                first[(place(pins[name], width, height)[0], bus_of(name))],
                                place(pins[name], width, height)[1]))
    return walk, supply


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    die, routed = def_pins(args.def_path)
    (width, height), view, order = lef_pins(args.lef)

    # Outline
    if die[0] or die[1] or abs(die[2] - width) > TOLERANCE_UM or abs(die[3] - height) > TOLERANCE_UM:
        fail(f"the LEF's size {width} x {height} is not the DEF's die {die}")

    # Every pin as routed
    for name in sorted(set(routed) - set(view)):
        fail(f"{name} is in the DEF but not in the LEF")
    for name in sorted(set(view) - set(routed)):
        fail(f"{name} is in the LEF but not in the DEF")
    for name in sorted(set(routed) & set(view)):
        want, got = routed[name], view[name]
        if want["direction"] != got["direction"] or want["use"] != got["use"]:
            fail(f"{name} is {got['direction']} {got['use']} in the LEF and {want['direction']} {want['use']} in the DEF")
        if len(want["shapes"]) != len(got["shapes"]) or any(
                a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > TOLERANCE_UM
                for a, b in zip(want["shapes"], got["shapes"])):
            fail(f"{name} stands at {got['shapes'][0]} in the LEF and at {want['shapes'][0]} in the DEF")

    # Sides and layers of the floorplan
    sides = {}
    for name, pin in routed.items():
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            if layers - SUPPLY_LAYERS:
                fail(f"{name} has supply shapes on {sorted(layers - SUPPLY_LAYERS)}")
            continue
        edge, along, distance = place(pin, width, height)
        side = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        if side is None:
            fail(f"{name} belongs to no interface of the floorplan")
            continue
        if edge != side or distance > 1.0:
            fail(f"{name} stands {distance:.3f} um from the {edge} edge, not on the {side} edge")
        if layers - LAYERS[side]:
            fail(f"{name} is on {sorted(layers)}, not on {sorted(LAYERS[side])}")
        sides.setdefault(side, 0)
        sides[side] += 1

    # Order in the LEF, from the routed places
    walk, supply = expected_order(routed, width, height)
    if order != walk + [name for name in order if name in supply]:
        for at, (got, want) in enumerate(zip(order, walk + supply)):
            if got != want:
                fail(f"{got} is out of order at pin {at + 1} of the LEF, where the floorplan's order has {want}")
                break
    if order[len(walk):] and set(order[len(walk):]) != set(supply):
        fail("the supply pins do not close the LEF's pin list")

    if failures:
        print(f"check-pins: FAIL {len(failures)} faults in {len(routed)} pins")
        sys.exit(1)
    counts = ", ".join(f"{sides.get(edge, 0)} {edge}" for edge in EDGES)
    print(f"check-pins: PASS {len(routed)} pins match the DEF in side, layer and place ({counts}), in the floorplan's order")


if __name__ == "__main__":
    main()
