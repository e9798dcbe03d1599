import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.lef).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))

# PINS IN FLOORPLAN ORDER
# The team's order takes the edges clockwise from the west, and on each edge the buses in the order their first pins
# stand on it, from the south end of the west edge round. A bus's pins follow in the order they stand.
pins = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
if not pins:
    raise SystemExit("order: no pins in " + args.lef)


def position(match):
    rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", match.group(0))
    if not rects:
        raise SystemExit("order: pin " + match.group(1) + " has no shape")
    x = sum((float(r[0]) + float(r[2])) / 2 for r in rects) / len(rects)
    y = sum((float(r[1]) + float(r[3])) / 2 for r in rects) / len(rects)
    edges = {"west": x, "north": height - y, "east": width - x, "south": y}
    edge = min(edges, key=edges.get)
    along = {"west": y, "north": x, "east": -y, "south": -x}[edge]
    return (["west", "north", "east", "south"].index(edge), along, match.group(1))


supply = [m for m in pins if re.search(r"USE (POWER|GROUND)", m.group(0))]
signal = sorted((m for m in pins if m not in supply), key=position)
first = {}
for m in signal:
    bus = re.sub(r"\[\d+\]$", "", m.group(1))
    first.setdefault((position(m)[0], bus), len(first))
signal.sort(key=lambda m: (position(m)[0], first[(position(m)[0], re.sub(r"\[\d+\]$", "", m.group(1)))], position(m)[1]))
ordered = "".join(m.group(0) for m in signal + supply)
start = pins[0].start()
end = pins[-1].end()
between = text[start:end]
for m in pins:
    between = between.replace(m.group(0), "", 1)
if between.strip():
    raise SystemExit("order: text between pins that this script does not place")
out = text[:start] + ordered + text[end:]

# The writer's own comment lines name the tool and its build, which change with the tool and not the block.
out = "".join(line for line in out.splitlines(keepends=True) if not line.startswith("#"))
header = "# Written by make views from the routed database, pins in floorplan order.\n"
open(args.out, "w").write(header + out)
print(f"order: {len(signal)} signal pins and {len(supply)} supply pins")
