#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# CLASSES
# Each instance takes the first rule whose name and master patterns both match. A name that no rule knows, or a
# known name on a master its rule does not allow, stops the count.
LOGIC_MASTER = r"(?!SDF|DFF|ICG|TIE|FILLER|TAPCELL|DHL|DLL)[A-Z][A-Za-z0-9]*x\w+_ASAP7_75t_(R|L|SL)"
BUFFER_MASTER = r"BUFx\w+_ASAP7_75t_(R|L|SL)"
FLOP_NAME = r"u_\S+\$_S?DFF\w*"
RULES = [
    ("macro", r"u_\S+\.u_macro", r"fakeram7?_256x(128|34)"),
    ("fill", r"FILLER_\d+_\d+", r"FILLER(xp5)?_ASAP7_75t_(R|L|SL)"),
    ("tap", r"TAP_TAPCELL_ROW_\d+(_\d+)+|PHY_EDGE_ROW_\d+(_\d+)?_(Left|Right)_\d+", r"TAPCELL_ASAP7_75t_R"),
    ("tie", r"_\d+_|\S+_\d+", r"TIE(HI|LO)x1_ASAP7_75t_(R|L|SL)"),
    ("scan flop", FLOP_NAME, r"SDFHx[1-4]_ASAP7_75t_(R|L|SL)"),
    ("flop before scan", FLOP_NAME, r"DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)"),
    ("reset synchronizer flop", r"u_(core|apb)_reset_sync\.\w+\$_DFF\w*", r"DFFASRHQNx1_ASAP7_75t_(R|L|SL)"),
    ("clock gate", r"u_\S+\.u_icg", r"ICGx\w+_ASAP7_75t_(R|L|SL)"),
    ("clock tree buffer", r"clkbuf_\w+|clock_delay\d+|feeding_clock_buffer_\d+|sram_clock_(top|tap)_\d+",
     BUFFER_MASTER),
    ("hold buffer", r"hold\d+|shift_hold_\d+", BUFFER_MASTER),
    ("spare", r"spare_c\d+_r\d+_[a-z0-9]+(_\d+)?", r"(?!FILLER|TAPCELL)[A-Z][A-Za-z0-9]*x\w+_ASAP7_75t_(R|L|SL)"),
    ("setup repair", r"rebuffer\d+", r"(BUF|INV|CKINVDC)x\w+_ASAP7_75t_(R|L|SL)"),
    ("setup repair, remapped logic", r"remap\d+", LOGIC_MASTER),
    ("slew and capacitance repair", r"load_slew\d+|wire\d+|max_cap\d+", BUFFER_MASTER),
    ("port buffer", r"input\d+|output\d+|(scan_en|test_mode)_port_buffer\d*", BUFFER_MASTER),
    ("synthesis logic", r"_\d+_", LOGIC_MASTER),
    ("ECO logic", r"eco\d+_\d+", LOGIC_MASTER),
]
RULES = [(name, re.compile(pattern), re.compile(master)) for name, pattern, master in RULES]

GROUPS = [
    ("Logic from synthesis", ["synthesis logic"]),
    ("Logic of an ECO", ["ECO logic"]),
    ("Scan flops (mux inside the cell)", ["scan flop", "flop before scan"]),
    ("Reset synchronizer flops, off scan", ["reset synchronizer flop"]),
    ("Clock gates", ["clock gate"]),
    ("Clock tree buffers", ["clock tree buffer"]),
    ("Hold buffers", ["hold buffer"]),
    ("Setup repair", ["setup repair", "setup repair, remapped logic"]),
    ("Slew and capacitance repair", ["slew and capacitance repair"]),
    ("Port buffers", ["port buffer"]),
    ("Tie cells", ["tie"]),
]
LEFT_OUT = [("Spare cells, left out", "spare"), ("Taps, left out", "tap"), ("Fill, left out", "fill"),
            ("SRAM macros", "macro")]


class ReadError(Exception):
    pass


# INPUTS
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            found = re.match(r"^MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
                continue
            found = re.match(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = float(found.group(1)) * float(found.group(2))
    if not sizes:
        raise ReadError("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    text = read_text(path)
    block = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        raise ReadError(f"{path} has no COMPONENTS section")
    instances = []
    for line in block.group(2).splitlines():
        if not line.lstrip().startswith("-"):
            continue
        fields = line.split()
        if len(fields) < 3:
            raise ReadError(f"{path}: cannot read '{line.strip()}'")
        instances.append((fields[1].replace("\\", ""), fields[2]))
    if len(instances) != int(block.group(1)):
        raise ReadError(f"{path} declares {block.group(1)} components and lists {len(instances)}")
    return instances


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ReadError(f"{path} holds {len(modules)} modules, and only a flat netlist is counted")
    if not re.search(r"^\s*endmodule", text, re.M):
        raise ReadError(f"{path} ends before endmodule")

    # Every statement must be a declaration or an instance, so that none is skipped unread.
    body = text[re.search(r"^\s*module\s", text, re.M).start():]
    body = body[body.index(";") + 1:body.rindex("endmodule")]
    declarations = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in declarations:
            continue
        found = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)", statement, re.S)
        if not found:
            raise ReadError(f"{path}: cannot read the statement '{statement[:80]}'")
        instances.append((found.group(2).lstrip("\\"), found.group(1)))
    return instances


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")


# CLASSIFY
def classify(instances, sizes, source):
    counts = {}
    unknown = []
    for name, master in instances:
        found = None
        for label, pattern, masters in RULES:
            if pattern.fullmatch(name) and masters.fullmatch(master):
                found = label
                break
        if found is None:
            unknown.append(f"{name} ({master})")
            continue
        if master not in sizes:
            raise ReadError(f"{source}: no LEF size for {master}")
        count, area = counts.get(found, (0, 0.0))
        counts[found] = (count + 1, area + sizes[master])
    if unknown:
        shown = "\n  ".join(unknown[:20])
        raise ReadError(f"{source}: {len(unknown)} instances fit no class, first:\n  {shown}")
    if not counts:
        raise ReadError(f"{source} holds no instances")
    return counts


# REPORT
def row(label, figures):
    cells = "".join(f"{count:>10,} {area:>11,.1f}" for count, area in figures)
    return f"{label:<40}{cells}"


def total(counts, labels):
    return (sum(counts.get(l, (0, 0.0))[0] for l in labels), sum(counts.get(l, (0, 0.0))[1] for l in labels))


def report(tables):
    names = list(tables)
    print(f"{'Class':<40}" + "".join(f"{Path(n).name[:22]:>22}" for n in names))
    print(f"{'':<40}" + "".join(f"{'cells':>10} {'um2':>11}" for _ in names))
    placed = [label for _, labels in GROUPS for label in labels]
    for group, labels in GROUPS:
        print(row(group, [total(tables[n], labels) for n in names]))
    print(row("Standard cells without taps and fill", [total(tables[n], placed) for n in names]))
    for group, label in LEFT_OUT:
        print(row(group, [total(tables[n], [label]) for n in names]))
    print()
    print("By rule")
    for label, _, _ in RULES:
        print(row(label, [total(tables[n], [label]) for n in names]))


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a layout or netlist by class.")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for the areas")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="a placed DEF")
    parser.add_argument("--netlist", action="append", default=[], help="a flat Verilog netlist")
    parser.add_argument("--max-hold-buffers", type=int, help="fail where a table holds more hold buffers")
    parser.add_argument("--max-cells", type=int, help="fail where a table holds more standard cells without taps, fill and spares")
    args = parser.parse_args()
    if not args.defs and not args.netlist:
        parser.error("give at least one --def or --netlist")

    try:
        sizes = read_sizes(args.lef)
        tables = {}
        for path in args.defs:
            tables[path] = classify(read_def(path), sizes, path)
        for path in args.netlist:
            tables[path] = classify(read_netlist(path), sizes, path)
    except ReadError as error:
        print(f"cell_classes: FAIL {error}")
        sys.exit(1)
    report(tables)

    # CEILINGS
    placed = [label for _, labels in GROUPS for label in labels]
    faults = []
    for name, counts in tables.items():
        hold = total(counts, ["hold buffer"])[0]
        cells = total(counts, placed)[0]
        if args.max_hold_buffers is not None:
            verdict = "FAIL" if hold > args.max_hold_buffers else "pass"
            print(f"{verdict} {name}: {hold:,} hold buffers (at most {args.max_hold_buffers:,})")
            faults += [name] if verdict == "FAIL" else []
        if args.max_cells is not None:
            verdict = "FAIL" if cells > args.max_cells else "pass"
            print(f"{verdict} {name}: {cells:,} standard cells without taps, fill and spares (at most {args.max_cells:,})")
            faults += [name] if verdict == "FAIL" else []
    if faults:
        sys.exit(1)


main()
