#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PAIRS = ["prp0", "prp1", "cq", "sq0", "sq1", "sq2", "sq3"]
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_THROUGH = {"ICG": "CLK", "BUF": "A", "INV": "A", "HB": "A"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
ROW_NORTH_SLACK = 0.01

# TARGETS
UTILIZATION = (51.0, 53.0)
ASPECT = (2.0, 2.2)
CORE = (335.448, 157.68)
CHANNEL = (6.0, 8.0)
STRIP_MIN = 14.0
CHAIN_COUNT = 24
CHAIN_MAX = 500
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
MACRO_STRAP_LAYERS = {"M5"}

PIN_EDGES = [
    (r"pt_in_data\[", "W", "row"),
    (r"pt_cr_out\[", "W", "row"),
    (r"pt_out_data\[", "E", "row"),
    (r"pt_cr_in\[", "E", "row"),
    (r"rc_", "W", "band"),
    (r"s_axi_", "S", None),
    (r"m_axi_", "S", None),
    (r"apb_", "N", None),
    (r"(clk|pclk|rst_n|presetn|test_mode|scan_en)$", "N", None),
    (r"scan_(in|out)\[", "N", None),
]


class Report:
    def __init__(self):
        self.faults = []

    def check(self, ok, text):
        if not ok:
            self.faults.append(text)
        return ok


def read_lef_sizes(paths):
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


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["pins"][match.group(1)] = {
            "layers": layers,
            "special": "+ SPECIAL" in entry,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1), re.S):
            design["blockages"].append([int(v) for v in match.groups()])
    return design


def flow_settings(flow_dir):
    settings = {"signal_layers": [], "supply_layers": [], "macro_layers": [], "channel": None}
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        for line in script.read_text().splitlines():
            match = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", line)
            if match:
                settings["signal_layers"].append((script.name, match.group(1), match.group(2)))
            match = re.search(r"add_pdn_stripe\s+-grid\s+(\S+)\s+-layer\s+(\S+)", line)
            if match and "-followpins" not in line:
                key = "macro_layers" if match.group(1) == "macros" else "supply_layers"
                settings[key].append(match.group(2))
            match = re.match(r"set channel_width ([\d.]+)", line)
            if match:
                settings["channel"] = float(match.group(1))
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--util-def", help="the scan netlist at the floorplan, before any repair")
    args = parser.parse_args()

    report = Report()
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    settings = flow_settings(args.flow)
    dbu = design["dbu"]
    components = design["components"]

    # CORE AND UTILIZATION
    rows = design["rows"]
    report.check(rows, "no rows in the DEF")
    core_llx = min(r[0] for r in rows) / dbu
    core_lly = min(r[1] for r in rows) / dbu
    core_urx = max(r[2] for r in rows) / dbu
    row_height = sizes[next(c["master"] for c in components.values() if c["master"].startswith("TAPCELL"))][1]
    core_ury = max(r[1] for r in rows) / dbu + row_height
    macros = {n: c for n, c in components.items() if c["master"].startswith("fakeram")}
    top_macro = max((c["y"] / dbu + sizes[c["master"]][1] for c in macros.values()), default=core_ury)
    core_ury = max(core_ury, top_macro)
    core_width = core_urx - core_llx
    core_height = core_ury - core_lly
    cell_area = 0.0
    macro_area = 0.0
    counted = read_def(args.util_def)["components"] if args.util_def else components
    for name, component in counted.items():
        master = component["master"]
        if master not in sizes:
            report.check(False, f"{name}: master {master} has no LEF size")
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    aspect = core_width / core_height
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
    print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, utilization {utilization:.2f}%")
    report.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"utilization {utilization:.2f}% outside {UTILIZATION}")
    report.check(abs(core_width - CORE[0]) < 0.01 and abs(core_height - CORE[1]) < 0.01,
                 f"core {core_width:.3f} x {core_height:.3f} um, not the fixed {CORE[0]} x {CORE[1]} um")
    report.check(ASPECT[0] <= aspect <= ASPECT[1], f"aspect {aspect:.3f} outside {ASPECT}")

    # MACRO ROW
    report.check(len(macros) == 16, f"{len(macros)} macros, expected 16")
    boxes = {}
    for name, component in macros.items():
        width, height = sizes[component["master"]]
        x, y = component["x"] / dbu, component["y"] / dbu
        boxes[name] = (x, y, x + width, y + height)
        report.check(component["status"] == "FIXED", f"{name} is {component['status']}, not FIXED")
    previous_east = None
    gaps = []
    for pair in PAIRS:
        found = {}
        for side in ("west", "east"):
            names = [n for n in macros if re.search(rf"u_pair_{pair}\.u_sram_{side}\.u_macro$", n)]
            if report.check(len(names) == 1, f"pair {pair}: {len(names)} {side} macros"):
                found[side] = names[0]
        if len(found) != 2:
            continue
        west, east = found["west"], found["east"]
        report.check(macros[west]["master"] == "fakeram_256x128", f"{west} is {macros[west]['master']}")
        report.check(macros[west]["orient"] == "FN", f"{west} is {macros[west]['orient']}, not mirrored with pins east")
        report.check(macros[east]["orient"] == "N", f"{east} is {macros[east]['orient']}, not R0")
        channel = boxes[east][0] - boxes[west][2]
        report.check(CHANNEL[0] <= channel <= CHANNEL[1], f"pair {pair}: channel {channel:.2f} um")
        for name in (west, east):
            report.check(abs(boxes[name][3] - core_ury) <= ROW_NORTH_SLACK, f"{name} is not flush with the north edge")
        if previous_east:
            gap = (boxes[previous_east][2], boxes[west][0])
            report.check(gap[1] >= gap[0], f"pair {pair} is out of order")
            gaps.append((gap[0], boxes[west][1], gap[1], boxes[west][3]))
        previous_east = east
    large = [b for n, b in boxes.items() if macros[n]["master"] == "fakeram_256x128"]
    if large:
        west_strip = min(b[0] for b in large) - core_llx
        east_strip = core_urx - max(b[2] for b in large)
        print(f"strips {west_strip:.2f} and {east_strip:.2f} um")
        report.check(min(west_strip, east_strip) >= STRIP_MIN, f"strips {west_strip:.2f}/{east_strip:.2f} um under {STRIP_MIN}")
    row_bottom = min((b[1] for b in large), default=core_ury)

    # KEEP-OUTS
    for x, y, urx in rows:
        row = (x / dbu, y / dbu, urx / dbu, y / dbu + row_height)
        for name, box in list(boxes.items()) + [("a pair gap", g) for g in gaps]:
            if row[0] < box[2] and box[0] < row[2] and row[1] < box[3] and box[1] < row[3]:
                report.check(False, f"a row at y={row[1]:.3f} runs under {name}")
                break
    for name, component in components.items():
        if component["master"].startswith("fakeram") or component["x"] is None:
            continue
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")) or component["status"] == "FIXED":
            width, height = sizes.get(component["master"], (0, 0))
            x, y = component["x"] / dbu, component["y"] / dbu
            for macro, box in boxes.items():
                if x < box[2] and box[0] < x + width and y < box[3] and box[1] < y + height:
                    report.check(False, f"{name} overlaps {macro}")

    # PIN SIDES
    die = [v / dbu for v in design["die"]]
    signal_pins = {n: p for n, p in design["pins"].items() if not p["special"]}
    for name, pin in signal_pins.items():
        rule = next((r for r in PIN_EDGES if re.match(r[0], name)), None)
        if not report.check(rule is not None, f"pin {name} has no side"):
            continue
        if not report.check(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        edges = {"W": abs(x - die[0]), "E": abs(x - die[2]), "S": abs(y - die[1]), "N": abs(y - die[3])}
        edge = min(edges, key=edges.get)
        report.check(edge == rule[1], f"pin {name} is on the {edge} edge, not {rule[1]}")
        if rule[2] == "row":
            report.check(y >= row_bottom, f"pin {name} at y={y:.2f} is below the macro row")
        elif rule[2] == "band":
            report.check(y < row_bottom, f"pin {name} at y={y:.2f} is not in the logic band")
        for layer in pin["layers"]:
            report.check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}")
    slave = [signal_pins[n]["x"] for n in signal_pins if n.startswith("s_axi_")]
    master = [signal_pins[n]["x"] for n in signal_pins if n.startswith("m_axi_")]
    if slave and master:
        report.check(min(master) > max(slave), "the AXI master pins are not east of the slave pins")
    for name, pin in design["pins"].items():
        if pin["special"]:
            for layer in pin["layers"]:
                report.check(layer in SUPPLY_LAYERS, f"supply pin {name} on {layer}")

    # ROUTING LAYERS
    report.check(settings["signal_layers"], "no set_routing_layers in the flow")
    for script, low, high in settings["signal_layers"]:
        report.check({low, high} <= SIGNAL_LAYERS, f"{script} routes signals on {low}-{high}")
    report.check(set(settings["supply_layers"]) <= SUPPLY_LAYERS and settings["supply_layers"],
                 f"core grid straps on {settings['supply_layers']}")
    report.check(set(settings["macro_layers"]) <= SUPPLY_LAYERS | MACRO_STRAP_LAYERS,
                 f"macro grid straps on {settings['macro_layers']}")

    # SCAN CHAINS
    pin_net = {}
    loads = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pin_net[(instance, pin)] = net
            if instance != "PIN" and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((instance, pin))
    port_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                port_of[net] = pin

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance != "PIN" and pin in OUTPUT_PINS:
                return instance
        return None

    def clock_root(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in port_of:
                return port_of[net]
            source = driver(net)
            if source is None:
                return None
            kind = next((k for k in CLOCK_THROUGH if components[source]["master"].startswith(k)), None)
            if kind is None:
                return None
            net = pin_net.get((source, CLOCK_THROUGH[kind]))
        return None

    def first_stage(flop):
        net = pin_net.get((flop, "D"))
        for _ in range(8):
            source = driver(net)
            if source is None:
                return False
            master = components[source]["master"]
            if master.startswith(("SDF", "DFF")):
                return clock_root(source) != clock_root(flop)
            if not master.startswith(("BUF", "INV", "HB")):
                return False
            net = pin_net.get((source, "A"))
        return False

    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    chained = set()
    chains = 0
    for index in range(CHAIN_COUNT):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        end = pin_net.get(("PIN", f"scan_out[{index}]"))
        if not report.check(start and end, f"chain {index} has no scan ports"):
            continue
        net, length, domains, last = start, 0, set(), None
        while net != end:
            following = [i for i, p in loads.get(net, []) if p == "SI"]
            if not report.check(len(following) == 1, f"chain {index}: {len(following)} scan inputs on net {net}"):
                break
            flop = following[0]
            if not report.check(flop not in chained, f"chain {index}: {flop} is already chained"):
                break
            chained.add(flop)
            length += 1
            domains.add(clock_root(flop))
            net = pin_net.get((flop, "QN"))
            last = flop
        else:
            chains += 1
            print(f"chain {index}: {length} flops on {','.join(sorted(str(d) for d in domains))}")
            report.check(length <= CHAIN_MAX, f"chain {index} holds {length} flops")
            report.check(len(domains) == 1 and None not in domains, f"chain {index} spans clocks {domains}")
            report.check(length == 0 or not first_stage(last), f"chain {index} ends on synchronizer stage {last}")
    report.check(chains == CHAIN_COUNT, f"{chains} chains, expected {CHAIN_COUNT}")
    unchained = scan_flops - chained
    report.check(not unchained, f"{len(unchained)} scan flops on no chain, e.g. {sorted(unchained)[:3]}")

    for fault in report.faults:
        print(f"FAIL {fault}")
    print("floorplan check: " + ("FAIL" if report.faults else "PASS"))
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
