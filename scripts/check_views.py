import argparse
import re
import sys

import boundary_figures

# TOLERANCE
TOLERANCE_PS = 2.0
TOLERANCE_FRACTION = 0.01


def fail(message):
    print("check-views: FAIL " + message)
    sys.exit(1)


# LIBERTY PINS
def liberty_ports(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", "", text)
    stack = []
    cell = None
    types = {}
    ports = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        group = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\"]*?)\"?\s*\)\s*\{", line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell":
                cell = name
            elif kind == "type":
                types[name] = {}
            elif kind in ("bus", "pin") and len(stack) == 3 and stack[1][0] == "cell":
                current = {"kind": kind, "name": name, "direction": None, "type": None}
                ports.append(current)
            continue
        if line == "}":
            if not stack:
                fail(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        simple = re.fullmatch(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if simple:
            key, value = simple.groups()
            if stack and stack[-1][0] == "type":
                types[stack[-1][1]][key] = value
            elif len(stack) == 3 and current is not None:
                if key == "direction":
                    current["direction"] = value
                elif key == "bus_type":
                    current["type"] = value
            continue
        if re.fullmatch(r"\w+\s*\(.*\)\s*;", line):
            continue
        fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if cell is None or not ports:
        fail(f"{path}: no cell with pins")
    for port in ports:
        if port["direction"] not in ("input", "output"):
            fail(f"{path}: pin {port['name']} has direction {port['direction']}")
        if port["kind"] == "bus":
            if port["type"] not in types:
                fail(f"{path}: bus {port['name']} has no type")
            port["range"] = (int(types[port["type"]]["bit_from"]), int(types[port["type"]]["bit_to"]))
    return cell, ports


def write_top(view, out, name):
    cell, ports = liberty_ports(view)
    lines = [f"module {name} ({', '.join(port['name'] for port in ports)});"]
    for port in ports:
        width = " [{}:{}]".format(*port["range"]) if port["kind"] == "bus" else ""
        lines.append(f"  {port['direction']}{width} {port['name']};")
    connections = ", ".join(f".{port['name']}({port['name']})" for port in ports)
    lines.append(f"  {cell} u_block ({connections});")
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")


# FIGURES
def read_figures(path):
    try:
        corner, buses, figures, bits, registers = boundary_figures.read_figures(path)
    except boundary_figures.FiguresError as error:
        fail(str(error))
    return corner, buses, figures, bits


def tolerance(value):
    return max(TOLERANCE_PS, TOLERANCE_FRACTION * abs(value))


def compare(flat_path, view_path, view_name, results):
    flat_corner, flat_buses, flat, flat_bits = read_figures(flat_path)
    view_corner, view_buses, view, view_bits = read_figures(view_path)
    if flat_corner != view_corner:
        fail(f"{flat_path} is at {flat_corner} and {view_path} at {view_corner}")
    misses = 0
    checked = 0

    def record(bus, figure, got, want, difference, limit, note, verdict):
        nonlocal misses
        misses += verdict == "FAIL"
        results.append(f"{view_name}\t{bus}\t{figure}\t{got}\t{want}\t{difference}\t{limit}\t{note}\t{verdict}")

    for bus, spec in sorted(flat_buses.items()):
        figures = ("setup", "hold") if spec["direction"] == "input" else ("late", "early")
        if bus not in view_buses:
            for figure in figures:
                checked += 1
                record(bus, figure, "missing", "-", "-", "-", "no such bus in the view", "FAIL")
            continue
        for figure in figures:
            checked += 1
            got = view.get((bus, figure))
            got_value = None if got is None else got[0]
            if spec["tied"] == spec["bits"]:
                verdict = "PASS" if got_value is None else "FAIL"
                record(bus, figure, "none" if got_value is None else f"{got_value:.2f}", "tied", "-", "-",
                       "every bit tied", verdict)
                continue
            want = flat.get((bus, figure))
            if want is None:
                fail(f"{flat_path}: no flat {figure} for {bus}")
            if want[0] is None:
                verdict = "PASS" if got_value is None else "FAIL"
                record(bus, figure, "none" if got_value is None else f"{got_value:.2f}", "none", "-", "-",
                       "no bit timed", verdict)
                continue
            if got_value is None:
                record(bus, figure, "missing", f"{want[0]:.2f}", "-", "-", "no arc in the view", "FAIL")
                continue

            # Worst over the bus, then bit by bit
            difference = got_value - want[0]
            verdict = "PASS" if abs(difference) <= tolerance(want[0]) else "FAIL"
            flat_bit = flat_bits.get((bus, figure), {})
            view_bit = view_bits.get((bus, figure), {})
            missing = sorted(set(flat_bit) - set(view_bit))
            extra = sorted(set(view_bit) - set(flat_bit))
            outside = [port for port in flat_bit if port in view_bit
                       and abs(view_bit[port] - flat_bit[port]) > tolerance(flat_bit[port])]
            largest = max((port for port in flat_bit if port in view_bit),
                          key=lambda port: abs(view_bit[port] - flat_bit[port]))
            note = (f"{len(flat_bit)} bits, {len(outside)} outside, largest {view_bit[largest] - flat_bit[largest]:+.2f}"
                    f" at {largest}")
            if missing:
                note += f", {len(missing)} without an arc ({missing[0]})"
            if extra:
                note += f", {len(extra)} not timed flat ({extra[0]})"
            if outside or missing or extra:
                verdict = "FAIL"
            record(bus, figure, f"{got_value:.2f}", f"{want[0]:.2f}", f"{difference:+.2f}",
                   f"{tolerance(want[0]):.2f}", note, verdict)
    for bus in sorted(set(view_buses) - set(flat_buses)):
        checked += 1
        record(bus, "-", "-", "-", "-", "-", "not in the design", "FAIL")
    return checked, misses


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("--view", required=True)
    top.add_argument("--name", required=True)
    top.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--pair", nargs=3, action="append", required=True, metavar=("VIEW", "FLAT", "VIEW_FIGURES"))
    check.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "top":
        write_top(args.view, args.out, args.name)
        return

    results = ["view\tbus\tfigure\tview_ps\tflat_ps\tdifference_ps\ttolerance_ps\tbits\tverdict"]
    checked = misses = 0
    for view_name, flat_path, view_path in args.pair:
        count, missed = compare(flat_path, view_path, view_name, results)
        checked += count
        misses += missed
    open(args.out, "w").write("\n".join(results) + "\n")
    for line in results[1:]:
        if not line.endswith("PASS"):
            print(line)
    if misses:
        print(f"check-views: FAIL {misses} of {checked} figures")
        sys.exit(1)
    print(f"check-views: PASS {checked} figures within {TOLERANCE_PS:g} ps or {100 * TOLERANCE_FRACTION:g}%")


main()
