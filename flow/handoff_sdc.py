import argparse
import re
import sys

CORNERS = ("SS", "TT", "FF")

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=TABLE")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit("handoff_sdc: " + message)


# ARRIVALS BY CORNER
arrivals = {}
for item in args.arrivals:
    corner, _, path = item.partition("=")
    if corner not in CORNERS or not path:
        fail(f"{item} is not CORNER=TABLE with a corner of {', '.join(CORNERS)}")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["clock", "mean_ps", "early_ps", "late_ps", "register"]:
        fail(f"{path} has no header line")
    arrivals[corner] = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}: cannot read '{line}'")
        clock, mean, early, late, register = fields
        try:
            if not 0 < float(early) <= float(mean) <= float(late):
                fail(f"{path}: {clock} has early {early}, mean {mean} and late {late} ps out of order")
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
        arrivals[corner][clock] = (mean, early, late, register)
missing = [corner for corner in CORNERS if corner not in arrivals]
if missing:
    fail("no arrivals for " + ", ".join(missing))
clocks = sorted(arrivals["SS"])
if not clocks or any(sorted(arrivals[corner]) != clocks for corner in CORNERS):
    fail("the corners' tables name different clocks")

# CONSTRAINTS
try:
    text = open(args.sdc).read()
except OSError as error:
    fail(f"cannot read {args.sdc}: {error.strerror}")

tree = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
                  r"  (set_propagated_clock .*)\n\}\n", re.M)
if len(tree.findall(text)) != 1:
    fail(f"{args.sdc} has no single block that propagates the clocks once the tree is built")
text = tree.sub(r"# The budgets count from the built tree, so the clocks are propagated.\n\1\n", text)

helper = re.compile(r"^source /opt/signoff/sdc\.tcl\n", re.M)
if not helper.search(text):
    fail(f"{args.sdc} does not source the sign-off's SDC helper")
text = helper.sub("", text)

outside = {}


def drop_reference(match):
    if match.group(2) not in clocks:
        fail(f"{args.sdc} counts from {match.group(2)}, which has no measured arrival")
    outside[match.group(1)] = match.group(2)
    return ""


text = re.sub(r"^set (\w+) \[at_mean_arrival (\w+)\]\n", drop_reference, text, flags=re.M)

# Inputs count on from the arrival, outputs back from it. Setup takes the late arrival and hold the early one.
ARRIVAL = {("input", "-max"): ("+", "late"), ("input", "-min"): ("+", "early"),
           ("output", "-max"): ("-", "late"), ("output", "-min"): ("-", "early")}


def resolve(match):
    indent, direction, name, side, budget, ports = match.groups()
    if name not in outside:
        fail(f"{args.sdc}: ${name} is not set from at_mean_arrival")
    if not re.fullmatch(r"-?\d+(\.\d+)?", budget):
        fail(f"{args.sdc}: the budget '{budget}' is not a number")
    sign, when = ARRIVAL[(direction, side)]
    clock = outside[name]
    delay = f"[expr {{{budget} {sign} $clock_{when}({clock})}}]"
    return f"{indent}set_{direction}_delay -clock {clock} {side} {delay} {ports}"


text = re.sub(r"^(\s*)set_(input|output)_delay \{\*\}\$(\w+) (-max|-min) (\S+) (.+)$", resolve, text, flags=re.M)

text = re.sub(r"^(# [A-Z][A-Z -]*)\n\n", r"\1\n", text, flags=re.M)

left = re.search(r"^.*(\{\*\}|at_mean_arrival|mean_clock_arrival|clock_tree_built|^\s*source\s).*$", text, re.M)
if left:
    fail(f"{args.sdc}: cannot resolve '{left.group(0).strip()}'")

# CORNER TABLE
corner_lines = [
    "# CORNER",
    "# The port budgets count from the mean clock arrival at the registers, measured on the routed block at each",
    "# corner. Setup is timed from the late arrival at the register nearest that mean, and hold from its early",
    "# arrival, both in ps. Set flexen_nie_corner to SS, TT or FF before this file is read (SS by default).",
    "#",
    "#   corner  clock  mean      early     late      register nearest the mean",
]
for corner in CORNERS:
    for clock in clocks:
        mean, early, late, register = arrivals[corner][clock]
        corner_lines.append(f"#   {corner:<6}  {clock:<5}  {mean:<8}  {early:<8}  {late:<8}  {register}")
corner_lines += ["if {![info exists flexen_nie_corner]} {", "  set flexen_nie_corner SS", "}",
                 "switch -- $flexen_nie_corner {"]
for corner in CORNERS:
    corner_lines.append(f"  {corner} {{")
    for when, column in (("early", 1), ("late", 2)):
        pairs = " ".join(f"{clock} {arrivals[corner][clock][column]}" for clock in clocks)
        corner_lines.append(f"    array set clock_{when} {{{pairs}}}")
    corner_lines.append("  }")
measured = ", ".join(CORNERS[:-1]) + " and " + CORNERS[-1]
corner_lines += ["  default {",
                 f'    error "flexen_nie_corner is $flexen_nie_corner, but the arrivals are measured at {measured} only"',
                 "  }", "}", ""]

head = f"# Generated by make views from {args.sdc} and the routed block's clock arrivals, by flow/handoff_sdc.py.\n"
with open(args.out, "w") as out:
    out.write(head + "\n".join(corner_lines) + "\n" + text)
