#!/usr/bin/env python3
"""Finds a metal-only change: the nets of a routed netlist that a functional ECO can be built from, the spare
gates that build it, and the edits that wire them."""
import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from eco_cone import EcoError, Signatures, read_functions, read_locations  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

# Spare kinds by the function they give, with their input pins. A gate's output is Y.
GATES = {
    ("and", True): ("and2", "A", "B"),
    ("and", False): ("nand2", "A", "B"),
    ("or", True): ("or2", "A", "B"),
    ("or", False): ("nor2", "A", "B"),
}
INVERTER = "inv"


# SIGNATURES
# Three blocks of patterns: free values even, mostly low and mostly high. Decodes of a wide address field are
# rare under even values alone, and the biased blocks reach them.
class BiasedSignatures(Signatures):
    def free_value(self, key):
        block = self.patterns // 3
        draw = random.Random(f"{self.seed}:{key}")
        even = draw.getrandbits(block)
        low = draw.getrandbits(block) & draw.getrandbits(block) & draw.getrandbits(block)
        high = draw.getrandbits(block) | draw.getrandbits(block) | draw.getrandbits(block)
        value = even | (low << block) | (high << (2 * block))
        self.free[key] = value
        return value


def ones(value):
    return bin(value).count("1")


# DECOMPOSITION
# A target is the pair (on, off): the patterns where the new logic must give 1 and where it must give 0. A
# literal is a start net, or its complement, that holds every on pattern and no off pattern. Otherwise the target
# is split into an AND of literals that each hold every on pattern, or an OR of literals that each avoid every off
# pattern, and what the literals leave over is solved again one level down.
class Pool:
    """Nets by value, each with its distance from the register and its latest arrival. A literal at a given
    level, the number of gates between it and the register, must arrive by the limit less that many gate delays,
    and one more for a complement."""

    def __init__(self, nets, mask, budget, gate_delay):
        self.mask = mask
        self.nets = nets  # list of (value, net, distance, arrival)
        self.budget = budget
        self.gate_delay = gate_delay

    def literals(self, level):
        for value, net, distance, arrival in self.nets:
            for positive, bits in ((True, value), (False, ~value & self.mask)):
                gates = level + (0 if positive else 1)
                if arrival + gates * self.gate_delay <= self.budget:
                    yield value, net, distance, positive, bits

    def exact(self, on, off, level):
        best = None
        for value, net, distance, positive, bits in self.literals(level):
            if bits & on == on and bits & off == 0:
                key = (0 if positive else 1, distance)
                if best is None or key < best[0]:
                    best = (key, ("net", net, positive, bits))
        return None if best is None else best[1]

    def covering(self, on, off, level):
        """Literals that hold every on pattern, by how many off patterns they clear."""
        found = []
        for value, net, distance, positive, bits in self.literals(level):
            if bits & on == on:
                cleared = ones(off & ~bits)
                if cleared:
                    found.append((-cleared, 0 if positive else 1, distance, net, positive, bits))
        found.sort()
        return found

    def avoiding(self, on, off, level):
        """Literals that avoid every off pattern, by how many on patterns they hold."""
        found = []
        for value, net, distance, positive, bits in self.literals(level):
            if bits & off == 0:
                held = ones(on & bits)
                if held:
                    found.append((-held, 0 if positive else 1, distance, net, positive, bits))
        found.sort()
        return found


def gate_count(tree):
    if tree[0] == "net":
        return 0 if tree[2] else 1
    return 1 + sum(gate_count(child) for child in tree[1])


def chain(kind, literals, rest):
    tree = rest
    for literal in reversed(literals):
        tree = literal if tree is None else (kind, [literal, tree])
    return tree


def solve(pool, on, off, depth, width, level, kinds=("and", "or"), most=3):
    """The cheapest tree found for the target whose output lies level gates before the register."""
    if on == 0:
        return ("const", 0)
    literal = pool.exact(on, off, level)
    if literal is not None:
        return literal
    if depth == 0:
        return None
    best = None
    for kind in kinds:
        pick = pool.covering if kind == "and" else pool.avoiding
        for entry in pick(on, off, level + 1)[:width]:
            literals = [("net", entry[3], entry[4], entry[5])]
            left_on, left_off = (on, off & entry[5]) if kind == "and" else (on & ~entry[5], off)
            while True:
                cleared = left_off == 0 if kind == "and" else left_on == 0
                if cleared:
                    tree = chain(kind, literals, None)
                else:
                    rest = solve(pool, left_on, left_off, depth - 1, width, level + len(literals),
                                 ("or",) if kind == "and" else ("and",), most)
                    tree = None if rest is None else chain(kind, literals, rest)
                if tree is not None and (best is None or gate_count(tree) < gate_count(best)):
                    best = tree
                if cleared or len(literals) >= most:
                    break
                more = pick(left_on, left_off, level + len(literals) + 1)
                if not more:
                    break
                entry = more[0]
                literals.append(("net", entry[3], entry[4], entry[5]))
                if kind == "and":
                    left_off &= entry[5]
                else:
                    left_on &= ~entry[5]
    return best


def tree_value(tree, mask):
    if tree[0] == "net":
        return tree[3]
    values = [tree_value(child, mask) for child in tree[1]]
    if tree[0] == "and":
        return values[0] & values[1]
    return values[0] | values[1]


# MAPPING
# Each node becomes one spare gate. Two children of opposite polarity need an inverter on the complemented one,
# and a node whose output is needed in the other polarity takes the inverting gate of the dual function.
class Mapper:
    def __init__(self):
        self.gates = []  # dicts: kind, inputs (net names or gate indices), function

    def literal(self, tree):
        """A leaf as a signal: (source, positive), source a start net name."""
        return ({"net": tree[1]}, tree[2])

    def signal(self, tree):
        if tree[0] == "net":
            return self.literal(tree)
        kind = tree[0]
        left, right = (self.signal(child) for child in tree[1])
        if left[1] != right[1]:
            negative = right if not right[1] else left
            inverted = self.add(INVERTER, [negative[0]])
            if negative is right:
                right = (inverted, True)
            else:
                left = (inverted, True)
        if left[1]:
            gate = GATES[(kind, True)][0]
            return (self.add(gate, [left[0], right[0]]), True)
        # Both complemented: a AND b = NOR(~a, ~b), a OR b = NAND(~a, ~b).
        dual = "or" if kind == "and" else "and"
        gate = GATES[(dual, False)][0]
        return (self.add(gate, [left[0], right[0]]), True)

    def add(self, kind, inputs):
        self.gates.append({"kind": kind, "inputs": inputs})
        return {"gate": len(self.gates) - 1}


# UPPER WIRING
def read_upper_nets(def_path, top_layer):
    """Nets with wires or vias above the given metal, which an ECO that keeps those masks must not reroute."""
    upper = set()
    in_nets = False
    name = None
    layer_word = re.compile(r"\b(?:ROUTED|NEW)\s+M(\d+)\b")
    via_word = re.compile(r"\bVIA(\d)(\d)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
            metals = [int(match.group(1)) for match in layer_word.finditer(stripped)]
            metals += [int(match.group(2)) for match in via_word.finditer(stripped)]
            if metals and max(metals) > top_layer:
                upper.add(name)
    return upper


# SPARES
def read_spares(netlist, locations, pattern):
    spares = {}
    for name, (master, pins) in netlist.instances.items():
        match = re.fullmatch(pattern, name)
        if not match:
            continue
        kind = match.group("kind")
        tie = match.group("cluster") + "_low"
        inputs = {pin: nets for pin, nets in pins.items() if pin not in ("Y", "QN", "L", "CLK", "SE", "SI")}
        output = pins.get("Y", [])
        free = all(all(netlist.find(net) == tie for net in nets) for nets in inputs.values()) and not output
        if free and name in locations:
            spares[name] = {"kind": kind, "master": master, "place": locations[name], "tie": tie,
                            "inputs": sorted(inputs)}
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="changed registers, one RTL name a line")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=3 * 2 ** 15)
    parser.add_argument("--radius", type=float, default=120.0, help="um from the register to a net's driver")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--width", type=int, default=3)
    parser.add_argument("--spare-pattern", default=r"(?P<cluster>spare_c\d+_r\d+)_(?P<kind>[a-z0-9]+)_\d+")
    parser.add_argument("--arrivals", required=True, help="latest arrivals at SS and the registers' required times")
    parser.add_argument("--gate-delay", type=float, default=60.0, help="ps a spare gate and its wire are allowed")
    parser.add_argument("--margin", type=float, default=60.0, help="ps of setup kept at the register")
    parser.add_argument("--top-layer", type=int, default=5,
                        help="a net with wiring above this metal is never taken, so those masks stay")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--out-json", required=True)
    parser.add_argument("--out-tcl", required=True)
    args = parser.parse_args()

    cells = read_functions(args.lib)
    try:
        start = Netlist(args.start)
        synth = Netlist(args.synth)
    except NetlistError as error:
        raise SystemExit(f"eco_spares: {error}")
    registers = [line.split("#")[0].strip() for line in Path(args.registers).read_text().splitlines()]
    registers = [name for name in registers if name]
    if not registers:
        raise SystemExit("eco_spares: no changed register is listed")

    def instance_of(netlist, name):
        matches = [instance for instance in netlist.instances if instance.split("$")[0] == name]
        return matches[0] if len(matches) == 1 else None

    pairs = []
    for name in registers:
        start_name, synth_name = instance_of(start, name), instance_of(synth, name)
        if start_name is None or synth_name is None:
            raise SystemExit(f"eco_spares: register {name} is not one instance in both netlists")
        pairs.append((name, start_name, synth_name))

    start_values = BiasedSignatures(start, cells, args.patterns, 1)
    synth_values = BiasedSignatures(synth, cells, args.patterns, 1)
    mask = start_values.mask
    locations = read_locations(args.start_def)
    spares = read_spares(start, locations, args.spare_pattern)
    spare_nets = set(spare["tie"] for spare in spares.values())
    upper_nets = read_upper_nets(args.start_def, args.top_layer)
    arrivals = {}
    required = {}
    for line in Path(args.arrivals).read_text().splitlines():
        kind, name, value = line.split("\t")
        (arrivals if kind == "arrival" else required)[name] = float(value)

    # Nets that never serve: clocks, scan enables, ties, constants and the spares' own.
    scan_enables = set(start.pin_net(name, "SE") for name, (master, pins) in start.instances.items() if "SE" in pins
                       and pins["SE"])

    def usable(net, value):
        if value is None or value in (0, mask):
            return False
        if net.startswith("clknet") or net in ("clk", "pclk") or net in scan_enables or net in spare_nets:
            return False
        if net in upper_nets:
            return False
        driver = start.driver.get(net)
        return driver is None or not driver[0].startswith("spare_")

    def place_of(net):
        driver = start.driver.get(net)
        if driver is None:
            return None
        return locations.get(driver[0])

    report = {"registers": {}, "patterns": args.patterns, "radius_um": args.radius}
    gates_all = []
    register_inputs = {}
    used = set()
    touched = set()
    for name, start_name, synth_name in pairs:
        anchor = locations[start_name]
        old_net = start.pin_net(start_name, "D")
        old = start_values.net_value(old_net)
        if old_net in upper_nets:
            raise SystemExit(f"eco_spares: the data net {old_net} of {name} has wiring above M{args.top_layer}")
        new = synth_values.net_value(synth.pin_net(synth_name, "D"))
        if old is None or new is None:
            raise SystemExit(f"eco_spares: {name} has no value at D")

        # One net of each value, the nearest, within the radius. A net without a timed driver is left out.
        if name not in required:
            raise SystemExit(f"eco_spares: no required time for {name} in {args.arrivals}")
        nearest = {}
        for net, value in start_values.values.items():
            if not usable(net, value) or net not in arrivals:
                continue
            place = place_of(net)
            if place is None:
                continue
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            if distance > args.radius:
                continue
            entry = (net, distance, arrivals[net])
            kept = nearest.setdefault(value, {})
            if "near" not in kept or (distance, net) < kept["near"][1::-1]:
                kept["near"] = entry
            if "early" not in kept or (arrivals[net], distance, net) < (kept["early"][2], kept["early"][1], kept["early"][0]):
                kept["early"] = entry
        entries = set()
        for value, kept in nearest.items():
            for net, distance, arrival in kept.values():
                entries.add((value, net, distance, arrival))
        pool = Pool(sorted(entries, key=lambda entry: (entry[2], entry[1])), mask, required[name] - args.margin,
                    args.gate_delay)

        # The old data net stays, and the new function is the old one with terms added or taken away.
        if new == old:
            raise SystemExit(f"eco_spares: {name} does not change in these patterns")
        if new & ~old & mask and old & ~new:
            raise SystemExit(f"eco_spares: {name} both gains and loses patterns; only one kind is handled")
        if new & ~old & mask:
            join = "or"
            on, off = new & ~old & mask, ~new & mask
        else:
            join = "and"
            on, off = new & mask, old & ~new
        tree = solve(pool, on, off, args.depth, args.width, 1)
        if tree is None:
            raise SystemExit(f"eco_spares: no decomposition of {name} within depth {args.depth}")
        tree = (join, [("net", old_net, True, old), tree])
        if tree_value(tree, mask) != new:
            raise SystemExit(f"eco_spares: the decomposition of {name} does not give its new function")

        mapper = Mapper()
        output, positive = mapper.signal(tree)
        if not positive:
            output = mapper.add(INVERTER, [output])

        # SPARE CHOICE
        # From the register back to the leaves, each gate takes the nearest free spare of its kind to the mean
        # place of its inputs' drivers and its load.
        def source_place(source, chosen):
            if "net" in source:
                return place_of(source["net"]) or anchor
            return chosen[source["gate"]]["place"]

        chosen = {}
        loads = {len(mapper.gates) - 1: anchor}
        for index in range(len(mapper.gates) - 1, -1, -1):
            gate = mapper.gates[index]
            points = [loads.get(index, anchor)]
            points += [place_of(source["net"]) or anchor for source in gate["inputs"] if "net" in source]
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            free = [(abs(spare["place"][0] - target[0]) + abs(spare["place"][1] - target[1]), spare_name)
                    for spare_name, spare in spares.items() if spare["kind"] == gate["kind"] and spare_name not in used]
            if not free:
                raise SystemExit(f"eco_spares: no free spare {gate['kind']} is left")
            distance, spare_name = min(free)
            used.add(spare_name)
            chosen[index] = {"spare": spare_name, "place": spares[spare_name]["place"], "target": target}
            for source in gate["inputs"]:
                if "gate" in source:
                    loads[source["gate"]] = spares[spare_name]["place"]

        # NETS
        for index, gate in enumerate(mapper.gates):
            spare_name = chosen[index]["spare"]
            gate["spare"] = spare_name
            gate["output"] = f"{args.prefix}{spare_name}_y"
            gate["pins"] = {}
            for pin, source in zip(spares[spare_name]["inputs"], gate["inputs"]):
                net = source["net"] if "net" in source else f"{args.prefix}{mapper.gates[source['gate']]['spare']}_y"
                gate["pins"][pin] = net
            gate["place"] = chosen[index]["place"]
        for index, gate in enumerate(mapper.gates):
            for pin, net in gate["pins"].items():
                touched.add(net)
            touched.add(gate["output"])
            touched.add(spares[gate["spare"]]["tie"])
        top = mapper.gates[output["gate"]]["output"]
        register_inputs[start_name] = top
        touched.add(old_net)
        touched.add(top)

        def describe(source):
            return source["net"] if "net" in source else mapper.gates[source["gate"]]["spare"]

        report["registers"][name] = {
            "instance": start_name,
            "place": anchor,
            "old_data_net": old_net,
            "join": join,
            "patterns_changed": ones(old ^ new),
            "required_ps": required[name],
            "old_data_arrival_ps": arrivals.get(old_net),
            "gates": [{"spare": gate["spare"], "kind": gate["kind"], "master": spares[gate["spare"]]["master"],
                       "place": gate["place"], "inputs": {pin: net for pin, net in gate["pins"].items()},
                       "output": gate["output"],
                       "input_distance_um": {net: round(abs(p[0] - gate["place"][0]) + abs(p[1] - gate["place"][1]), 2)
                                             for net, p in ((net, place_of(net)) for net in gate["pins"].values())
                                             if p is not None}}
                      for gate in mapper.gates],
            "data_net": top,
        }
        gates_all += mapper.gates

    # Tie nets keep their other spares, so they are rerouted too, but no start net loses a load.
    report["nets_touched"] = sorted(touched)
    report["spares_used"] = sorted(used)
    Path(args.out_json).write_text(json.dumps(report, indent=1) + "\n")

    lines = ["# Written by flow/eco_spares.py: the spare gates of the metal-only change and their nets."]
    lines.append("set eco_spare_pins {")
    for gate in gates_all:
        for pin, net in gate["pins"].items():
            lines.append(f"  {{{gate['spare']} {pin} {{{net}}}}}")
        lines.append(f"  {{{gate['spare']} Y {{{gate['output']}}}}}")
    lines.append("}")
    lines.append("set eco_register_inputs {")
    lines += [f"  {{{{{register}}} {{{net}}}}}" for register, net in register_inputs.items()]
    lines.append("}")
    Path(args.out_tcl).write_text("\n".join(lines) + "\n")
    print(f"ECO spares: {len(pairs)} registers, {len(gates_all)} spare gates, {len(touched)} nets with other pins")
    for name, entry in report["registers"].items():
        print(f"  {name}: {entry['join']} into {entry['old_data_net']}, "
              + ", ".join(f"{g['spare']} ({g['kind']})" for g in entry["gates"]))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        raise SystemExit(f"eco_spares: {error}")
