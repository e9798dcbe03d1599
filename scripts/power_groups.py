#!/usr/bin/env python3
import argparse
import ast
import csv
import json
import math
import re
import sys
from pathlib import Path

# GROUPS
# The groups gather the classes of cell_classes.py. Spares are picked out by name before any class is tried. An ECO's
# rebuilt cone is named by its prefix (eco1_ and so on), which cell_classes.py has no class for, so it is matched
# here on the same logic masters as synthesis logic.
GROUPS = [
    ("SRAM macros", ["macro"]),
    ("Clock tree buffers and gates", ["clock tree buffer", "clock gate"]),
    ("Registers", ["scan flop", "flop before scan", "reset synchronizer flop"]),
    ("Hold buffers", ["hold buffer"]),
    ("Repair and port buffers", ["setup repair", "setup repair, remapped logic", "slew and capacitance repair",
                                 "port buffer"]),
    ("Spares", ["spare"]),
    ("Logic", ["synthesis logic", "ECO logic", "tie"]),
    ("Fill and taps", ["fill", "tap"]),
]
SPARE = re.compile(r"spare_\S+")
ECO_NAME = r"eco\d+_\w+"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001


class ReadError(Exception):
    pass


# RULES
def load_rules():
    # cell_classes.py calls main() as it is loaded, so its source is run without that call, and its RULES and LOGIC_MASTER are taken.
    path = Path(__file__).with_name("cell_classes.py")
    try:
        tree = ast.parse(path.read_text(), str(path))
    except (OSError, SyntaxError) as error:
        raise ReadError(f"cannot load the cell classes from {path}: {error}")
    tree.body = [node for node in tree.body
                 if not (isinstance(node, ast.Expr) and isinstance(node.value, ast.Call))]
    namespace = {"__name__": "cell_classes"}
    exec(compile(tree, str(path), "exec"), namespace)
    rules = namespace.get("RULES")
    if not rules or "LOGIC_MASTER" not in namespace:
        raise ReadError(f"{path} defines no RULES or LOGIC_MASTER")
    rules = rules + [("ECO logic", re.compile(ECO_NAME), re.compile(namespace["LOGIC_MASTER"]))]
    grouped = {label for _, labels in GROUPS for label in labels}
    missing = [label for label, _, _ in rules if label not in grouped]
    if missing:
        raise ReadError(f"cell classes in no power group: {', '.join(missing)}")
    return rules


# INPUTS
def read_instances(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise ReadError(f"{path} has no column {', '.join(missing)}")
        instances = []
        for row in reader:
            try:
                figures = [float(row[column]) for column in COLUMNS[2:]]
            except (TypeError, ValueError):
                figures = []
            if len(figures) != 4 or not all(math.isfinite(figure) for figure in figures):
                raise ReadError(f"{path} line {reader.line_num}: cannot read the power of '{row['instance']}'")
            instances.append((row["instance"], row["cell"], figures[3], sum(figures[:3])))
    if not instances:
        raise ReadError(f"{path} lists no instances")
    return instances


def read_report(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise ReadError(f"cannot read the figures of {path}: {error}")
    if "power_mw" not in figures:
        raise ReadError(f"{path} has no figure power_mw")
    return figures


# CLASSIFY
def group_power(instances, rules):
    group_of = {label: group for group, labels in GROUPS for label in labels}
    totals = {group: [0, 0.0] for group, _ in GROUPS}
    unknown = []
    for name, master, watts, _ in instances:
        group = "Spares" if SPARE.fullmatch(name) else None
        if group is None:
            for label, pattern, masters in rules:
                if pattern.fullmatch(name) and masters.fullmatch(master):
                    group = group_of[label]
                    break
        if group is None:
            unknown.append(f"{name} ({master})")
            continue
        totals[group][0] += 1
        totals[group][1] += watts * 1e3
    if unknown:
        shown = "\n  ".join(unknown[:20])
        raise ReadError(f"{len(unknown)} instances fit no group, first:\n  {shown}")
    return totals


# REPORT
def list_table(totals, total_mw, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - Group", "     - Cells", "     - Power (mW)", "     - Share (%)"]
    for group, _ in GROUPS:
        count, power = totals[group]
        lines += [f"   * - {group}", f"     - {count:,}", f"     - {power:.3f}", f"     - {100 * power / total_mw:.1f}"]
    cells = sum(count for count, _ in totals.values())
    lines += ["   * - Total", f"     - {cells:,}", f"     - {total_mw:.3f}", "     - 100.0"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off's power by cell group.")
    parser.add_argument("--instances", required=True, help="the sign-off's per-instance power table")
    parser.add_argument("--report", required=True, help="the sign-off's report.json, for its power figure")
    parser.add_argument("--title", default="Power by cell group", help="caption of the table")
    parser.add_argument("--out", help="write the table here rather than to standard output")
    args = parser.parse_args()

    try:
        rules = load_rules()
        instances = read_instances(args.instances)
        figures = read_report(args.report)
        totals = group_power(instances, rules)
    except ReadError as error:
        print(f"power_groups: FAIL {error}")
        sys.exit(1)

    # The total is checked against the sum of the table's own internal, switching and leakage columns as well.
    table_mw = sum(watts for _, _, watts, _ in instances) * 1e3
    parts_mw = sum(parts for _, _, _, parts in instances) * 1e3
    grouped_mw = sum(power for _, power in totals.values())
    if table_mw <= 0:
        print(f"power_groups: FAIL {args.instances} totals {table_mw} mW")
        sys.exit(1)
    for label, other in (("the groups add up to", grouped_mw), ("internal, switching and leakage add up to", parts_mw)):
        if abs(other - table_mw) > TOLERANCE * table_mw:
            print(f"power_groups: FAIL {label} {other:.4f} mW and the table's total_w to {table_mw:.4f} mW")
            sys.exit(1)

    table = list_table(totals, table_mw, args.title)
    if args.out:
        Path(args.out).write_text(table)
    else:
        print(table)
    names = [f"{part}_power_mw" for part in ("internal", "switching", "leakage")]
    print(f"Instance table total:                          {table_mw:10.3f} mW over {len(instances):,} instances")
    print(f"report.json power_mw:                          {figures['power_mw']:10.3f} mW "
          f"({figures['power_mw'] - table_mw:+.3f} mW against the table)")
    if all(name in figures for name in names):
        parts = sum(figures[name] for name in names)
        print(f"report.json internal + switching + leakage:    {parts:10.3f} mW")
    else:
        print("report.json internal + switching + leakage:    not all given")


main()
