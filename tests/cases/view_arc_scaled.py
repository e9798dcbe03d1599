import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("view")
parser.add_argument("out")
args = parser.parse_args()

lines = open(args.view).read().split("\n")

# The pin's clock to output group without an sdf_cond holds the late times.
start = next(i for i, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{')
group = None
scaled = 0
for i in range(start + 1, len(lines)):
    line = lines[i].strip()
    if line.startswith("pin(") or line.startswith("bus("):
        break
    if line == "timing() {":
        group = i
        late = True
    elif group is not None and line.startswith("sdf_cond"):
        late = False
    elif group is not None and late and re.match(r"cell_(rise|fall)\(", line):
        j = i + 1
        while True:
            lines[j] = re.sub(r"-?\d+(\.\d+)?", lambda m: f"{float(m.group(0)) * args.scale:.2f}", lines[j])
            scaled += 1
            if lines[j].rstrip().endswith(");"):
                break
            j += 1
if not scaled:
    raise SystemExit(f"no late clock to output table of {args.pin} in {args.view}")
open(args.out, "w").write("\n".join(lines))
print(f"scaled {scaled} rows of {args.pin} by {args.scale}")
