import argparse
import re
import sys

from check_pins import def_pins, place

# INTERFACES
# Each interface with its neighbour, its clock and the buses that belong to it.
INTERFACES = [
    ("Pass-through", "host PCIe controller (west) and drive-side switch (east)", "clk", r"pt_"),
    ("RAID core channels", "RAID core, west", "clk", r"rc_"),
    ("AXI4 slave", "drive-side interconnect, south", "clk", r"s_axi_"),
    ("AXI4 master", "doorbell interconnect, south", "clk", r"m_axi_"),
    ("APB", "register access, north", "pclk", r"apb_"),
]
STAGES = [
    ("u_passthru.fwd_stage_a", "pt_in_data", "west strip"),
    ("u_passthru.fwd_stage_b", "pt_out_data", "east strip"),
    ("u_passthru.credit_stage_a", "pt_cr_in", "east strip"),
    ("u_passthru.credit_stage_b", "pt_cr_out", "west strip"),
]


def stop(message):
    print("boundary-doc: FAIL " + message)
    sys.exit(1)


def pairs(values):
    found = {}
    for value in values:
        if "=" not in value:
            stop(f"expected CORNER=FILE, got {value}")
        corner, path = value.split("=", 1)
        found[corner] = path
    return found


# FIGURES
def read_figures(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    buses, figures, registers = {}, {}, {}
    if not lines or lines[-1] != "end":
        stop(f"{path}: no end line, so the session stopped early")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if re.fullmatch(r"corner\t(SS|TT|FF)", line) or re.fullmatch(r"bit\t\w+\t\S+\t-?[\d.]+", line):
            continue
        if re.fullmatch(r"bus\t\w+\t(input|output)\t\w+\t\d+\t\d+", line):
            buses[fields[1]] = {"direction": fields[2], "clock": fields[3], "bits": int(fields[4]),
                                "tied": int(fields[5])}
        elif re.fullmatch(r"(setup|hold|late|early)\t\w+\t(none|-?[\d.]+)\t\S+\t\S+\t\d+", line):
            figures[(fields[1], fields[0])] = (None if fields[2] == "none" else float(fields[2]), int(fields[5]))
        elif re.fullmatch(r"registers\t\S+\t(none|-?[\d.]+)\t(none|-?[\d.]+)\t\d+", line):
            registers[fields[1]] = (None if fields[2] == "none" else float(fields[2]),
                                    None if fields[3] == "none" else float(fields[3]), int(fields[4]))
        else:
            stop(f"{path}:{number}: unparsed line: {line[:80]}")
    return buses, figures, registers


def read_slews(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    slews = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slew" and len(fields) == 6:
            slews[fields[1]] = [float(value) for value in fields[2:]]
        elif not re.fullmatch(r"corner\t\w+|end", line):
            stop(f"{path}:{number}: unparsed line: {line[:80]}")
    if not slews:
        stop(f"{path}: no slews")
    return slews


# TABLES
def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines + [""]


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def window(entry):
    if entry is None or entry[0] is None:
        return "-"
    return f"{entry[0]:.1f} to {entry[1]:.1f}"


def pins_of(bus, pins, die):
    names = [name for name in pins if re.sub(r"\[\d+\]$", "", name) == bus]
    if not names:
        stop(f"no pin of {bus} in the DEF")
    edges = {place(pins[name], die[2], die[3])[0] for name in names}
    if len(edges) != 1:
        stop(f"{bus} stands on the edges {sorted(edges)}")
    edge = edges.pop()
    layers = sorted({shape[0] for name in names for shape in pins[name]["shapes"]})
    axis = (2, 4) if edge in ("west", "east") else (1, 3)
    low = min(shape[axis[0]] for name in names for shape in pins[name]["shapes"])
    high = max(shape[axis[1]] for name in names for shape in pins[name]["shapes"])
    coordinate = "y" if edge in ("west", "east") else "x"
    return edge, ", ".join(layers), f"{coordinate} {low:.2f} to {high:.2f}"


def bits_note(bus, spec, covered):
    note = f"{covered} of {spec['bits']}"
    if spec["tied"]:
        note += f", {spec['tied']} tied"
    elif covered < spec["bits"]:
        note += f", {spec['bits'] - covered} unused"
    return note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--flat", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--slews", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat = {corner: read_figures(path) for corner, path in pairs(args.flat).items()}
    slews = {corner: read_slews(path) for corner, path in pairs(args.slews).items()}
    corners = [corner for corner in ("SS", "TT", "FF") if corner in flat]
    if corners != ["SS", "FF"] or sorted(slews) != ["FF", "SS"]:
        stop("the table needs flat figures and slews at SS and FF")
    die, pins = def_pins(args.def_path)
    buses = flat["SS"][0]
    for corner in corners:
        if set(flat[corner][0]) != set(buses):
            stop(f"the buses at {corner} differ from those at SS")

    out = [f".. Generated by make boundary-doc from run {args.run} ({args.def_path} with the sign-off's parasitics and "
           f"{args.sdc}) by scripts/boundary_timing.py.", ""]
    out += ["FLEXEN-NIE boundary timing", "==========================", ""]
    clock_slew = {corner: slews[corner]["clk"][0] for corner in corners}
    data = {corner: [value for port, values in slews[corner].items() if port not in ("clk", "pclk")
                     for value in values] for corner in corners}
    out += [
        f"These figures are measured by flat timing of run ``{args.run}``, with the sign-off's parasitics, at SS and",
        "FF. The definitions and the conditions behind them are given in the integration notes (FLEXEN-NIE",
        "integration notes, Timing at the boundary). Times are in ps from the rising edge at the block's clock pin,",
        "``clk`` or, for APB, ``pclk``, and each is the worst over the bus's bits and both transitions. The clock pins",
        "see a slew of " + " and ".join(f"{clock_slew[corner]:.1f} ps at {corner}" for corner in corners) +
        ", and the data inputs " + " and ".join(f"{min(data[corner]):.1f} to {max(data[corner]):.1f} ps at {corner}"
                                                for corner in corners) + ".",
        "The register columns give the clock's arrival, early to late, at the registers that capture an input bus or",
        "drive an output bus. A bit counts as unused where no register takes it, and as tied where a constant drives it.",
        ""]

    for title, neighbour, clock, pattern in INTERFACES:
        members = sorted(bus for bus in buses if re.match(pattern, bus))
        if not members:
            stop(f"no bus of {title}")
        out += [title, "-" * len(title), "", f"Neighbour: {neighbour}. Clock: ``{clock}``.", ""]
        for direction, heads in (("input", ("Setup", "Hold")), ("output", ("Latest", "Earliest"))):
            chosen = [bus for bus in members if buses[bus]["direction"] == direction]
            if not chosen:
                continue
            header = ["Bus", "Edge", "Layers", "Span (um)", "Bits timed"]
            header += [f"{head} {corner}" for corner in corners for head in heads]
            header += [f"Registers {corner}" for corner in corners]
            rows = []
            for bus in chosen:
                spec = buses[bus]
                if spec["clock"] != clock:
                    stop(f"{bus} is timed against {spec['clock']}, not {clock}")
                edge, layers, span = pins_of(bus, pins, die)
                names = ("setup", "hold") if direction == "input" else ("late", "early")
                covered = flat["SS"][1].get((bus, names[0]), (None, 0))[1]
                row = [f"``{bus}``", edge, layers, span, bits_note(bus, spec, covered)]
                for corner in corners:
                    for name in names:
                        row.append(ps(flat[corner][1].get((bus, name), (None, 0))[0]))
                for corner in corners:
                    row.append(window(flat[corner][2].get(bus)))
                rows.append(row)
            out += [("Inputs" if direction == "input" else "Outputs") + ":", ""]
            out += table(header, rows)

        if pattern == r"pt_":
            out += ["The clock arrives at the two stages of each direction in these windows, early to late:", ""]
            rows = []
            for stage, bus, strip in STAGES:
                entries = [flat[corner][2].get(stage) for corner in corners]
                if any(entry is None for entry in entries):
                    stop(f"no clock window for {stage}")
                rows.append([f"``{stage}``", f"``{bus}``", strip, str(entries[0][2])] +
                            [window(entry) for entry in entries])
            out += table(["Stage", "Port", "Placed in", "Registers"] + [f"Window {corner}" for corner in corners], rows)

    open(args.out, "w").write("\n".join(out).rstrip("\n") + "\n")
    print(f"boundary-doc: wrote {args.out} from {len(buses)} buses at {', '.join(corners)}")


main()
