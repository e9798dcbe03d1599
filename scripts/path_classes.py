#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# PATH CLASSES
# A path takes the first class whose test it meets, so a scan or pass-through path is never counted as a port.
PORT_INTERFACES = [
    (re.compile(r"rc_"), "RAID core ports"),
    (re.compile(r"s_axi_"), "AXI slave ports"),
    (re.compile(r"m_axi_"), "AXI master ports"),
    (re.compile(r"apb_"), "APB ports"),
    (re.compile(r"(rst_n|presetn)$"), "raw resets"),
]
READ_REGISTER = re.compile(r"u_mem_banks\.(drv_rd_data|cq_rd_data)\[")
LARGE_MACRO = re.compile(r"u_mem_banks\.u_pair_\w+\.u_sram_(west|east)\.u_macro")
CID_MACRO = re.compile(r"u_cid_table\.u_bank[01]\.u_macro")
CLASS_ORDER = ["crossings", "scan chains and test ports", "pass-through", "read return", "command ID table read",
               "SRAM inputs"] + [label for _, label in PORT_INTERFACES] + ["register block", "other internal"]

POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
TIMED = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.+)$")
ENDPOINT_CLOCK = re.compile(r"^\s*(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$")
KNOWN_STEPS = re.compile(r"clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|"
                         r"input external delay|output external delay|clock uncertainty|"
                         r"clock reconvergence pessimism|library (setup|hold|recovery|removal) time|max_delay|"
                         r"min_delay|clock gating (setup|hold) time")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
HOLD_BUFFER = re.compile(r"^hold\d+$")


class ReadError(Exception):
    pass


class TimingPath:
    def __init__(self):
        self.start = self.end = self.start_pin = self.end_pin = ""
        self.start_kind = self.end_kind = ""
        self.launch = self.capture = ""
        self.group = self.side = ""
        self.points = []
        self.launch_time = None
        self.launch_latency = None
        self.capture_latency = None
        self.slack = None

    @property
    def cell_arcs(self):
        """The combinational cells of the data path, after the launching register or port."""
        arcs = []
        for before, after in zip(self.points, self.points[1:]):
            if before["instance"] == after["instance"] and before["instance"] not in ("", self.start):
                arcs.append(after)
        return arcs

    @property
    def wire_delay(self):
        """Net delays only: a repeater on a long wire counts as a cell."""
        return sum(after["delay"] for before, after in zip(self.points, self.points[1:])
                   if before["instance"] != after["instance"])

    @property
    def data_delay(self):
        return self.points[-1]["time"] - self.launch_time


# REPORT READING
def instance_of(pin, cell):
    if cell in ("in", "out"):
        return ""
    return pin.rsplit("/", 1)[0]


def clock_of(kind):
    found = re.search(r"clocked by (\S+)\)", kind)
    return found.group(1) if found else ""


def read_report(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    blocks = re.split(r"\n(?=Startpoint: )", text)
    if not blocks or not blocks[0].lstrip().startswith("Startpoint: "):
        if text.strip() == "No paths found.":
            return []
        raise ReadError(f"{path} holds no path")
    paths = []
    for block in blocks:
        paths.append(read_block(block, path))
    return paths


def read_block(block, source):
    lines = block.splitlines()
    path = TimingPath()
    header = "\n".join(lines[:8])
    start = re.search(r"^Startpoint: (\S+)\s*(\([^)]*\))?\s*(?:\n\s+(\([^)]*\)))?", header, re.M)
    end = re.search(r"^Endpoint: (\S+)\s*(\([^)]*\))?\s*(?:\n\s+(\([^)]*\)))?", header, re.M)
    group = re.search(r"^Path Group: (.+)$", header, re.M)
    side = re.search(r"^Path Type: (max|min)$", header, re.M)
    if not (start and end and group and side):
        raise ReadError(f"{source}: cannot read the header of the path at '{lines[0]}'")
    path.start, path.end = start.group(1), end.group(1)
    path.start_kind = start.group(2) or start.group(3) or ""
    path.end_kind = end.group(2) or end.group(3) or ""
    path.launch, path.capture = clock_of(path.start_kind), clock_of(path.end_kind)
    path.group, path.side = group.group(1), side.group(1)

    # DATA PATH
    body = [line for line in lines if line.strip() and not line.startswith(("Startpoint", "Endpoint", "Path "))]
    body = [line for line in body if not re.match(r"^\s+\(.*\)$", line)]
    if len(body) < 2 or not body[0].split() == ["Delay", "Time", "Description"] or not set(body[1]) == {"-"}:
        raise ReadError(f"{source}: no point table in the path to {path.end}")
    section = "data"
    external = None
    for line in body[2:]:
        if set(line.strip()) == {"-"}:
            continue
        point = POINT.match(line)
        total = TOTAL.match(line)
        timed = TIMED.match(line)
        if total:
            if total.group(2) == "data arrival time":
                section = "required"
            elif total.group(2).startswith("slack"):
                path.slack = float(total.group(1))
            continue
        if section == "data" and point:
            delay, time, _, pin, cell = point.groups()
            path.points.append({"delay": float(delay), "time": float(time), "pin": pin, "cell": cell,
                                "instance": instance_of(pin, cell)})
            if pin.endswith(("/CLK", "/clk")) and path.launch_time is None and len(path.points) == 1:
                path.launch_time = float(time)
            continue
        if section == "required" and ENDPOINT_CLOCK.match(line):
            continue
        if timed and KNOWN_STEPS.fullmatch(timed.group(3).strip()):
            step = timed.group(3).strip()
            if step == "input external delay" and section == "data":
                external = float(timed.group(2))
            if step.startswith("clock network delay"):
                if section == "data":
                    path.launch_latency = float(timed.group(1))
                else:
                    path.capture_latency = float(timed.group(1))
            continue
        raise ReadError(f"{source}: cannot read '{line.strip()}' in the path to {path.end}")

    if path.slack is None or not path.points:
        raise ReadError(f"{source}: the path to {path.end} has no slack or no points")
    if path.launch_time is None:
        if external is None:
            path.launch_time = path.points[0]["time"]
        else:
            path.launch_time = external
    path.end_pin = path.points[-1]["pin"]
    first = path.points[0]["pin"]
    launched = first.endswith(("/CLK", "/clk")) and len(path.points) > 1
    path.start_pin = path.points[1]["pin"] if launched else first
    return path


# CLASSIFY
def port_class(name):
    for pattern, label in PORT_INTERFACES:
        if pattern.match(name):
            return label
    return None


def classify(path):
    start, end = path.start, path.end_pin
    ports = []
    if "input port" in path.start_kind:
        ports.append(start)
    if "output port" in path.end_kind:
        ports.append(end)
    if path.launch and path.capture and path.launch != path.capture:
        return "crossings"
    if end.endswith("/SI") or any(re.match(r"(scan_in|scan_out|scan_en|test_mode)", p) for p in ports):
        return "scan chains and test ports"
    if "u_passthru." in start or "u_passthru." in end or any(p.startswith("pt_") for p in ports):
        return "pass-through"
    if READ_REGISTER.match(end) or LARGE_MACRO.fullmatch(start):
        return "read return"
    if CID_MACRO.fullmatch(start) or end.startswith("u_cid_table.lookup_entry"):
        return "command ID table read"
    if re.search(r"\.u_macro/", end):
        return "SRAM inputs"
    for port in ports:
        label = port_class(port)
        if label:
            return label
    if ports:
        raise ReadError(f"no class for the port {ports[0]} of the path {start} to {end}")
    if start.startswith("u_regs.") or end.startswith("u_regs."):
        return "register block"
    return "other internal"


# SUMMARIES
def short(name):
    return re.sub(r"\$_\w+", "", name)


def path_line(path, label=None):
    arcs = path.cell_arcs
    buffers = sum(1 for arc in arcs if BUFFER_CELL.match(arc["cell"]))
    holds = sum(1 for arc in arcs if HOLD_BUFFER.match(arc["instance"]))
    share = 100.0 * path.wire_delay / path.data_delay if path.data_delay > 0 else 0.0
    text = (f"{path.slack:9.1f}  {len(arcs):3d} ({buffers:2d} buf, {holds:2d} hold)  {share:5.1f}%  "
            f"{path.data_delay:7.1f}  {short(path.start)} -> {short(path.end_pin)}")
    return f"{label:<34}{text}" if label else text


def print_session(name, paths, count):
    for side in ("max", "min"):
        chosen = sorted((p for p in paths if p.side == side), key=lambda p: p.slack)
        if not chosen:
            raise ReadError(f"{name}: no {side} paths")
        check = "setup" if side == "max" else "hold"
        print(f"== {name} {check}: {len(chosen)} paths, one for each endpoint and path group, worst "
              f"{chosen[0].slack:.1f} ps")
        print(f"{'':34}{'slack':>9}  {'cells':<22} {'wire':>6} {'data':>8}  start -> end")
        for path in chosen[:count]:
            print(path_line(path, classify(path)))
        print(f"-- by class")
        by_class = {}
        for path in chosen:
            by_class.setdefault(classify(path), []).append(path)
        for label in CLASS_ORDER:
            if label in by_class:
                members = by_class[label]
                print(path_line(members[0], f"{label} ({len(members)})"))
        print()


def print_macro_paths(name, paths, count):
    chosen = sorted(paths, key=lambda p: p.slack)
    if not chosen:
        raise ReadError(f"{name}: no paths from the macros")
    print(f"== {name} setup from the macros: {len(chosen)} paths")
    for path in chosen[:count]:
        print(path_line(path, classify(path)))
    print()


def read_references(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    references = {}
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 2:
            raise ReadError(f"{path}: cannot read '{line}'")
        references[fields[0]] = fields[1]
    if not references:
        raise ReadError(f"{path} names no reference register")
    return references


def compare_facts(name, paths, facts_path, references):
    """The worst slack at each endpoint must agree with the sign-off's facts of the same mode and corner, and the
    port budgets must count from the sign-off's reference registers."""
    facts = {}
    theirs = {}
    try:
        lines = Path(facts_path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {facts_path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6:
            key = (fields[1], fields[5])
            facts[key] = min(facts.get(key, 1e12), 1000.0 * float(fields[4]))
        if fields[0] == "reference" and len(fields) >= 3:
            theirs[fields[1]] = fields[2]
    if not facts:
        raise ReadError(f"{facts_path} holds no slack facts")
    if set(theirs) != set(references):
        raise ReadError(f"{name}: reference registers for {sorted(references)}, the sign-off's for {sorted(theirs)}")
    moved = [f"{clock} {references[clock]} (sign-off {theirs[clock]})" for clock in sorted(theirs)
             if references[clock] != theirs[clock]]
    for clock in sorted(theirs):
        print(f"== {name} reference register of {clock}: {references[clock]}")

    # Both sides list an endpoint once for each path group, so the worst of each is compared.
    ours = {}
    for path in paths:
        key = (path.side, path.end_pin)
        ours[key] = min(ours.get(key, 1e12), path.slack)
    worst = max(abs(facts[key] - slack) for key, slack in ours.items() if key in facts)
    missing = len(set(ours) ^ set(facts))
    compared = len(set(ours) & set(facts))
    print(f"== {name} against {facts_path}: {compared} endpoints compared, largest difference {worst:.2f} ps, "
          f"{missing} endpoints in only one of them")
    print()
    return worst, missing, moved


# HOLD BUFFERS
def hold_buffers(netlist):
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {netlist}: {error.strerror}")
    names = re.findall(r"^\s*BUF\w+\s+(hold\d+)\s*\(", text, re.M)
    if not names:
        raise ReadError(f"{netlist} holds no hold buffers")
    return names


def attribute_hold_buffers(sessions):
    """Each hold buffer goes to the class of the tightest worst hold path it lies on in the first session, in the
    order given, that has one; failing all, to the class of the tightest worst setup path."""
    owner = {}
    for side in ("min", "max"):
        for name, paths in sessions:
            found = {}
            for path in (p for p in paths if p.side == side):
                for arc in path.cell_arcs:
                    if HOLD_BUFFER.match(arc["instance"]):
                        held = found.get(arc["instance"])
                        if held is None or path.slack < held[0]:
                            found[arc["instance"]] = (path.slack, classify(path), name, side)
            for instance, entry in found.items():
                owner.setdefault(instance, entry)
    return owner


def print_hold_buffers(owner, names):
    print(f"== hold buffers: {len(names)} in the netlist, by the path they lie on")
    table = {}
    for instance in names:
        entry = owner.get(instance)
        key = (entry[1], entry[2], "hold" if entry[3] == "min" else "setup") if entry else ("on no worst path", "", "")
        table[key] = table.get(key, 0) + 1
    labels = CLASS_ORDER + ["on no worst path"]
    for (label, session, side), count in sorted(table.items(), key=lambda item: (labels.index(item[0][0]),
                                                                                 item[0][2], item[0][1])):
        print(f"{label:<32}{session:<10}{side:<7}{count:6d}")
    missing = [instance for instance in names if instance not in owner]
    if missing:
        print("on no worst path: " + " ".join(missing[:12]) + (" ..." if len(missing) > 12 else ""))
    print()


def main():
    parser = argparse.ArgumentParser(description="Group the worst path to each endpoint by class.")
    parser.add_argument("--session", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True,
                        help="a mode and corner and the folder that path_classes.tcl wrote")
    parser.add_argument("--facts", nargs=2, action="append", default=[], metavar=("NAME", "TSV"),
                        help="the sign-off's per-endpoint facts of a session, to compare with")
    parser.add_argument("--netlist", help="the netlist whose hold buffers are attributed to classes")
    parser.add_argument("--count", type=int, default=10, help="paths listed in each session")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps allowed against the sign-off's facts")
    args = parser.parse_args()

    failures = []
    try:
        sessions = []
        for name, folder in args.session:
            folder = Path(folder)
            paths = read_report(folder / "max.rpt") + read_report(folder / "min.rpt")
            sessions.append((name, paths))
            print_session(name, paths, args.count)
            print_macro_paths(name, read_report(folder / "max_from_macros.rpt"), args.count)
        known = dict(sessions)
        for name, facts in args.facts:
            if name not in known:
                raise ReadError(f"facts given for {name}, which is no session")
            references = read_references(Path(dict(args.session)[name]) / "references.tsv")
            worst, missing, moved = compare_facts(name, known[name], facts, references)
            if worst > args.tolerance or missing:
                failures.append(f"{name} differs from the sign-off's facts by {worst:.2f} ps, {missing} missing")
            if moved:
                failures.append(f"{name} counts the port budgets from another register: " + "; ".join(moved))
        if args.netlist:
            names = hold_buffers(args.netlist)
            print_hold_buffers(attribute_hold_buffers(sessions), names)
    except ReadError as error:
        print(f"path_classes: FAIL {error}")
        sys.exit(1)
    if failures:
        print("path_classes: FAIL " + "; ".join(failures))
        sys.exit(1)


main()
