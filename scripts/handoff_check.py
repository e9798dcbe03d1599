import argparse
import re
import sys
from pathlib import Path

# Port groups by name, each split into inputs (the paths that start at its ports) and outputs (the paths that end
# there).
GROUPS = [
    ("pass-through", r"pt_"),
    ("RAID core", r"rc_"),
    ("AXI slave", r"s_axi_"),
    ("AXI master", r"m_axi_"),
    ("APB", r"apb_"),
    ("scan", r"scan_(in|out)\["),
    ("reset", r"(rst_n|presetn)$"),
]

# With the sign-off's SPEF and clock arrivals, the SDC is the only difference left, and the two runs' port delays
# then differ by no more than the rounding of the figures and of the slacks, both to 0.001 ps.
SDC_TOLERANCE_PS = 0.01

# The hand-off SPEF is extracted as the sign-off extracts, and its figures are measured by the router, which
# reads the arrivals on it to within the figure tolerance below, so each slack may move by that tolerance at both
# ends of its path and by the rounding of the figures.
# The SDC's reference register and the sign-off's are each the register nearest the mean, and may differ. Registers
# within 0.05 ps of the mean differ by up to 1.5 ps in their early and late arrivals (run eco1, SS and FF), so
# each hand-off slack is first moved by the two registers' difference on the hand-off SPEF, and the limit
# applies to what is left.
HANDOFF_TOLERANCE_PS = 0.25

# The router and sta calculate delays on the same parasitics a little differently, by 0.06 ps at most here.
FIGURE_TOLERANCE_PS = 0.1


def fail(message):
    sys.exit("handoff_check: " + message)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# FIGURES OF THE SDC
def pairs(text):
    words = text.split()
    return dict(zip(words[0::2], words[1::2]))


def sdc_figures(path, corner):
    text = "\n".join(read_lines(path))
    block = re.search(r"^  " + corner + r" \{\n    array set clock_early \{([^}]*)\}\n"
                      r"    array set clock_late \{([^}]*)\}\n  \}$", text, re.M)
    if not block:
        fail(f"{path} has no arrivals for {corner}")
    early = pairs(block.group(1))
    late = pairs(block.group(2))
    if not early or early.keys() != late.keys():
        fail(f"{path}: the early and late arrivals of {corner} name different clocks")
    registers = {}
    for match in re.finditer(r"^#\s+" + corner + r"\s+(\S+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+(\S+)$", text, re.M):
        registers[match.group(1)] = match.group(2)
    if registers.keys() != early.keys():
        fail(f"{path}: the table of {corner} does not name a register for each clock")
    return {clock: (float(early[clock]), float(late[clock]), registers[clock]) for clock in early}


def read_arrivals(path):
    arrivals = {}
    for line in read_lines(path):
        fields = line.split("\t")
        try:
            arrivals[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
        except (IndexError, ValueError):
            fail(f"{path}: cannot read '{line}'")
    if not arrivals:
        fail(f"{path} is empty")
    return arrivals


def reference_registers(path):
    found = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                fail(f"{path}: cannot read '{line}'")
            found[fields[1]] = fields[2]
    if not found:
        fail(f"{path} names no reference register")
    return found


def registers(args):
    figures = sdc_figures(args.sdc, args.corner)
    rows = [f"{clock}\t{figures[clock][2]}\n" for clock in sorted(figures)]
    if args.facts:
        found = reference_registers(args.facts)
        rows += [f"{clock}\t{found[clock]}\n" for clock in sorted(found) if found[clock] != figures.get(clock, ("", "", ""))[2]]
    Path(args.out).write_text("".join(rows))


def signoff_registers(args):
    found = reference_registers(args.facts)
    Path(args.out).write_text("".join(f"{clock}\t{found[clock]}\n" for clock in sorted(found)))


def figures(args):
    expected = sdc_figures(args.sdc, args.corner)
    measured = read_arrivals(args.arrivals)
    worst = 0.0
    for clock, (early, late, register) in sorted(expected.items()):
        if (clock, register) not in measured:
            fail(f"{args.arrivals} has no arrival of {clock} at {register}")
        arrival = measured[(clock, register)]
        for side, figure, value in (("early", early, arrival[0]), ("late", late, arrival[1])):
            worst = max(worst, abs(value - figure))
            if abs(value - figure) > FIGURE_TOLERANCE_PS:
                fail(f"FAIL {args.corner} {clock} {side} arrival at {register} is {value:.3f} ps, "
                     f"and the SDC gives {figure:.3f}")
    print(f"{args.sdc} {args.corner}: the figures lie within {worst:.3f} ps of the arrivals on the SPEF")


def substitute(args):
    text = "\n".join(read_lines(args.sdc)) + "\n"
    measured = {clock: arrival for (clock, register), arrival in read_arrivals(args.arrivals).items()}
    clocks = sorted(measured)
    early = " ".join(f"{clock} {measured[clock][0]:.3f}" for clock in clocks)
    late = " ".join(f"{clock} {measured[clock][1]:.3f}" for clock in clocks)
    pattern = re.compile(r"^(  " + args.corner + r" \{\n    array set clock_early \{)[^}]*(\}\n    array set clock_late \{)[^}]*\}",
                         re.M)
    text, count = pattern.subn(lambda match: match.group(1) + early + match.group(2) + late + "}", text)
    if count != 1:
        fail(f"{args.sdc} has no arrivals for {args.corner}")
    Path(args.out).write_text(text)


# SLACKS BY GROUP
def group_of(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return None


def by_group(rows, where, offset=None):
    found = {}
    for side, end, start, slack in rows:
        if "/" not in end:
            port, direction = end, "out"
        elif "/" not in start:
            port, direction = start, "in"
        else:
            continue
        group = group_of(port)
        if group is None:
            fail(f"{where}: port {port} is in no group")
        key = (f"{group} {direction}", "setup" if side == "max" else "hold")
        if offset is not None:
            slack -= offset(port, direction, key[1])
        worst, count = found.get(key, (float("inf"), 0))
        found[key] = (min(worst, slack), count + 1)
    if not found:
        fail(f"{where} has no port path")
    return found


def signoff_rows(path):
    rows = []
    periods = []
    for line in read_lines(path):
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                rows.append((fields[1], fields[5], fields[6], float(fields[4]) * 1000))
            elif fields[0] == "clock":
                periods.append(float(fields[2]) * 1000)
        except (IndexError, ValueError):
            fail(f"{path}: cannot read '{line}'")
    if not rows or not periods:
        fail(f"{path} holds no slacks or no clocks")
    return rows, min(periods)


def handoff_rows(path):
    rows = []
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            fail(f"{path}: cannot read '{line}'")
        try:
            rows.append((fields[0], fields[1], fields[2], float(fields[3])))
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
    return rows


# OFFSET OF THE REFERENCE REGISTERS
# A later reference arrival moves the port delays later: input setup and output hold lose what it gains, and
# input hold and output setup gain it.
def reference_offsets(path, facts):
    arrivals = read_arrivals(str(path) + ".arrivals")
    sdc_registers = {}
    for line in read_lines(str(path) + ".registers"):
        clock, register = line.split("\t")
        sdc_registers.setdefault(clock, register)
    signoff = reference_registers(facts)
    offsets = {}
    for clock, register in sdc_registers.items():
        if clock not in signoff:
            fail(f"{facts} names no reference register of {clock}")
        for name in (register, signoff[clock]):
            if (clock, name) not in arrivals:
                fail(f"{path}.arrivals has no arrival of {clock} at {name}")
        ours = arrivals[(clock, register)]
        theirs = arrivals[(clock, signoff[clock])]
        offsets[clock] = (ours[0] - theirs[0], ours[1] - theirs[1])
    return offsets


# The clock that each port's budget counts from, with the reference register, as the sign-off's facts give it.
# A port whose delay names no reference register, such as a reset, counts from the clock's edge and is not moved.
def port_clocks(facts):
    clocks = {}
    for line in read_lines(facts):
        fields = line.split("\t")
        if fields[0] != "sdc" or fields[1] not in ("set_input_delay", "set_output_delay"):
            continue
        clock = [field[len("clocks:"):] for field in fields if field.startswith("clocks:")]
        ports = [field[len("ports:"):] for field in fields if field.startswith("ports:")]
        if len(clock) != 1 or not ports:
            fail(f"{facts}: cannot read '{line}'")
        for port in ports:
            clocks[port] = clock[0] if "-reference_pin" in fields else None
    if not clocks:
        fail(f"{facts} gives no port delay")
    return clocks


def port_offset(offsets, clocks):
    def offset(port, direction, check):
        if port not in clocks:
            fail(f"the sign-off's facts give no delay of port {port}")
        clock = clocks[port]
        if clock is None:
            return 0.0
        if clock not in offsets:
            fail(f"no reference offset of {clock}")
        early, late = offsets[clock]
        return {("in", "setup"): -late, ("in", "hold"): early, ("out", "setup"): late, ("out", "hold"): -early}[
            (direction, check)]
    return offset


def compare(args):
    lines = [f"{'mode':<6} {'corner':<6} {'SPEF':<9} {'ports':<16} {'check':<6} {'sign-off':>10} {'hand-off':>10} "
             f"{'reference':>10} {'difference':>10} {'limit':>7}  (ps)"]
    failures = []
    summary = []
    compared = 0
    for parasitics, mode, corner, path in args.run:
        if parasitics not in ("hand-off", "sign-off"):
            fail(f"the SPEF of a run is hand-off or sign-off, not {parasitics}")
        facts = Path(args.facts) / mode / corner / "sta.tsv"
        reference_rows, period = signoff_rows(facts)
        reference = by_group(reference_rows, facts)
        limit = SDC_TOLERANCE_PS if parasitics == "sign-off" else HANDOFF_TOLERANCE_PS
        rows = handoff_rows(path)
        offset = port_offset(reference_offsets(path, facts), port_clocks(facts)) if parasitics == "hand-off" else None
        raw = by_group(rows, path)
        measured = by_group(rows, path, offset)
        worst = (0.0, "")
        for key in sorted(set(reference) | set(measured)):
            compared += 1
            label = f"{mode:<6} {corner:<6} {parasitics:<9} {key[0]:<16} {key[1]:<6}"
            if key not in reference or key not in measured:
                failures.append(f"FAIL {label} has paths in only one of the runs")
                continue
            difference = measured[key][0] - reference[key][0]
            lines.append(f"{label} {reference[key][0]:>10.3f} {raw[key][0]:>10.3f} {raw[key][0] - measured[key][0]:>10.3f} "
                         f"{difference:>10.3f} {limit:>7.2f}")
            if abs(difference) > limit:
                failures.append(f"FAIL {label} differs by {difference:.3f} ps, over {limit:.2f}")
            if abs(difference) >= abs(worst[0]):
                worst = (difference, f"{key[0]} {key[1]}")
        summary.append(f"{mode:<6} {corner:<6} {parasitics:<9} largest difference {worst[0]:8.3f} ps ({worst[1]}), "
                       f"limit {limit:.2f} ps")
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    if failures:
        print("\n".join(failures))
        print(f"check-handoff-sdc: FAIL in {len(failures)} of {compared} comparisons")
        sys.exit(1)
    print("check-handoff-sdc: PASS")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("registers", help="the registers that the SDC's figures were measured at")
command.add_argument("--sdc", required=True)
command.add_argument("--corner", required=True)
command.add_argument("--facts", help="the sign-off's facts, whose reference registers are measured too")
command.add_argument("--out", required=True)
command.set_defaults(handler=registers)
command = commands.add_parser("signoff-registers", help="the sign-off's reference registers")
command.add_argument("--facts", required=True)
command.add_argument("--out", required=True)
command.set_defaults(handler=signoff_registers)
command = commands.add_parser("figures", help="the SDC's figures against the arrivals measured")
command.add_argument("--sdc", required=True)
command.add_argument("--corner", required=True)
command.add_argument("--arrivals", required=True)
command.set_defaults(handler=figures)
command = commands.add_parser("substitute", help="the SDC with one corner's figures replaced by measured ones")
command.add_argument("--sdc", required=True)
command.add_argument("--corner", required=True)
command.add_argument("--arrivals", required=True)
command.add_argument("--out", required=True)
command.set_defaults(handler=substitute)
command = commands.add_parser("compare", help="worst port slack by group against the sign-off's")
command.add_argument("--facts", required=True, help="the sign-off run's timing folder")
command.add_argument("--run", nargs=4, action="append", required=True, metavar=("SPEF", "MODE", "CORNER", "SLACKS"))
command.add_argument("--table", required=True)
command.set_defaults(handler=compare)
args = parser.parse_args()
args.handler(args)
