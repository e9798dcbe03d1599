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
from eco_cone import EcoError, Signatures, read_functions, read_locations, read_registers  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

# Gate kinds by the function they give and whether its output is true or inverted.
GATES = {
    ("and", True): "and2",
    ("and", False): "nand2",
    ("or", True): "or2",
    ("or", False): "nor2",
}
INVERTER = "inv"

# The spares that can stand for each gate, with the pins its inputs take. An AO22 or AOI22 whose second pair
# stays on the tie net is an AND2 or a NAND2.
STANDS_FOR = {
    "and2": [("and2", ["A", "B"]), ("mux", ["A1", "A2"])],
    "nand2": [("nand2", ["A", "B"]), ("aoi22", ["A1", "A2"])],
    "or2": [("or2", ["A", "B"])],
    "nor2": [("nor2", ["A", "B"])],
    "inv": [("inv", ["A"])],
}


# SIGNATURES
# Three blocks of patterns with free values even, mostly low and mostly high, and a fourth that counts through
# every value of the swept registers while the rest stay random. Decodes of a wide address field are rare under
# random values alone, and the sweep reaches each of them several times.
BLOCK = 2 ** 15
SWEEP_BITS = 2 ** 16


def square_wave(bit, length):
    """Bit j of the result is bit 'bit' of j, for j below length."""
    half = 1 << bit
    period = 2 * half
    unit = ((1 << half) - 1) << half
    return unit * (((1 << length) - 1) // ((1 << period) - 1))


class SweptSignatures(Signatures):
    def __init__(self, netlist, cells, seed, swept):
        self.swept = swept  # free key to its bit in the sweep counter
        super().__init__(netlist, cells, 3 * BLOCK + SWEEP_BITS, seed)

    def free_value(self, key):
        draw = random.Random(f"{self.seed}:{key}")
        even = draw.getrandbits(BLOCK)
        low = draw.getrandbits(BLOCK) & draw.getrandbits(BLOCK) & draw.getrandbits(BLOCK)
        high = draw.getrandbits(BLOCK) | draw.getrandbits(BLOCK) | draw.getrandbits(BLOCK)
        sweep = square_wave(self.swept[key], SWEEP_BITS) if key in self.swept else draw.getrandbits(SWEEP_BITS)
        value = even | (low << BLOCK) | (high << (2 * BLOCK)) | (sweep << (3 * BLOCK))
        self.free[key] = value
        return value


def support(netlist, cells, nets):
    """Registers, macros and inputs in the fan-in of the nets, by free key."""
    found = set()
    seen = set()
    stack = [netlist.find(net) for net in nets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            if net in netlist.ports:
                found.add(net)
            continue
        instance, pin = driver
        master, pins = netlist.instances[instance]
        if pin not in cells[master]["functions"]:
            found.add(f"{instance}/{pin}")
            continue
        for other, sources in pins.items():
            if other in cells[master]["outputs"]:
                continue
            stack += [netlist.find(source) for source in sources if "'" not in source]
    return found


def sweep_bits(netlist, cells, registers, limit):
    """The registers shared by every changed register's fan-in, whole buses narrowest first, up to limit bits."""
    supports = [support(netlist, cells, [netlist.pin_net(name, "D")]) for name in registers]
    shared = set.intersection(*supports)
    buses = {}
    for key in shared:
        stem = re.sub(r"\[\d+\]$", "", key.split("$")[0].split("/")[0])
        buses.setdefault(stem, []).append(key)
    swept = {}
    for stem, keys in sorted(buses.items(), key=lambda item: (len(item[1]), item[0])):
        if len(swept) + len(keys) > limit:
            continue
        for key in sorted(keys):
            swept[key] = len(swept)
    return swept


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

    def __init__(self, nets, mask, budget, gate_delay, wire_delay):
        self.mask = mask
        self.nets = nets  # list of (value, net, distance, arrival)
        self.budget = budget
        self.gate_delay = gate_delay
        self.wire_delay = wire_delay

    def literals(self, level):
        for value, net, distance, arrival in self.nets:
            for positive, bits in ((True, value), (False, ~value & self.mask)):
                gates = level + (0 if positive else 1)
                if arrival + gates * self.gate_delay + distance * self.wire_delay <= self.budget:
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
    return len(tree[1]) - 1 + sum(gate_count(child) for child in tree[1])


def node(kind, literals, rest):
    items = literals + ([rest] if rest is not None else [])
    return items[0] if len(items) == 1 else (kind, items)


def item_level(level, items):
    """Gates from an input of an n-input node to the register, once the node is a balanced tree of two-input
    gates at the given level."""
    return level + max(1, (items - 1).bit_length())


def solve(pool, on, off, depth, width, level, kinds=("and", "or"), most=3):
    """The cheapest tree found for the target whose output lies level gates before the register. A node takes
    up to most literals and one subtree, and every input of it is judged as if the node had the most inputs."""
    if on == 0:
        return ("const", 0)
    literal = pool.exact(on, off, level)
    if literal is not None:
        return literal
    if depth == 0:
        return None
    inputs_level = item_level(level, most + 1)
    best = None
    for kind in kinds:
        pick = pool.covering if kind == "and" else pool.avoiding
        for entry in pick(on, off, inputs_level)[:width]:
            literals = [("net", entry[3], entry[4], entry[5])]
            left_on, left_off = (on, off & entry[5]) if kind == "and" else (on & ~entry[5], off)
            while True:
                cleared = left_off == 0 if kind == "and" else left_on == 0
                if cleared:
                    tree = node(kind, literals, None)
                else:
                    rest = solve(pool, left_on, left_off, depth - 1, width, inputs_level,
                                 ("or",) if kind == "and" else ("and",), most)
                    tree = None if rest is None else node(kind, literals, rest)
                if tree is not None and (best is None or gate_count(tree) < gate_count(best)):
                    best = tree
                if cleared or len(literals) >= most:
                    break
                more = pick(left_on, left_off, inputs_level)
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
    value = mask if tree[0] == "and" else 0
    for child in tree[1]:
        value = value & tree_value(child, mask) if tree[0] == "and" else value | tree_value(child, mask)
    return value


# MAPPING
# A node of n inputs becomes a balanced tree of two-input gates. Complemented inputs are paired first into the
# dual inverting gate (a AND b = NOR(~a, ~b), a OR b = NAND(~a, ~b)), a lone one takes an inverter, and the
# node's subtree, the last input, is joined last so that it stands nearest the output.
class Mapper:
    def __init__(self):
        self.gates = []  # dicts: kind, inputs (net names or gate indices)

    def signal(self, tree):
        if tree[0] == "net":
            return ({"net": tree[1]}, tree[2])
        kind = tree[0]
        signals = [self.signal(child) for child in tree[1]]
        last = signals.pop() if tree[1][-1][0] != "net" else None
        complements = [source for source, positive in signals if not positive]
        trues = [source for source, positive in signals if positive]
        dual = GATES[("or" if kind == "and" else "and", False)]
        while len(complements) >= 2:
            trues.append(self.add(dual, [complements.pop(0), complements.pop(0)]))
        if complements:
            trues.append(self.add(INVERTER, [complements.pop()]))
        if last is not None:
            source, positive = last
            trues.append(source if positive else self.add(INVERTER, [source]))
        while len(trues) > 1:
            first = trues.pop(0)
            second = trues.pop(0)
            trues.append(self.add(GATES[(kind, True)], [first, second]))
        return (trues[0], True)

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
        inputs = [nets for pin, nets in pins.items() if pin not in ("Y", "QN", "L", "CLK", "SE", "SI")]
        output = pins.get("Y", [])
        free = all(all(netlist.find(net) == tie for net in nets) for nets in inputs) and not output
        if free and name in locations:
            spares[name] = {"kind": kind, "master": master, "place": locations[name], "tie": tie}
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="changed registers, one RTL name a line")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--sweep", type=int, default=13, help="bits of shared registers counted through")
    parser.add_argument("--radius", type=float, default=130.0, help="um from the register to a net's driver")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--width", type=int, default=3)
    parser.add_argument("--spare-pattern", default=r"(?P<cluster>spare_c\d+_r\d+)_(?P<kind>[a-z0-9]+)_\d+")
    parser.add_argument("--arrivals", required=True, help="latest arrivals at SS and the registers' required times")
    parser.add_argument("--gate-delay", type=float, default=40.0, help="ps a spare gate is allowed")
    parser.add_argument("--wire-delay", type=float, default=1.2,
                        help="ps a micron allowed from a net's driver to the register")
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
    pairs = read_registers(args.registers, start, synth, "eco_spares")

    swept = sweep_bits(synth, cells, [synth_name for _, _, synth_name in pairs], args.sweep)
    start_values = SweptSignatures(start, cells, 1, swept)
    synth_values = SweptSignatures(synth, cells, 1, swept)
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

    trees = []
    report = {"registers": {}, "patterns": mask.bit_length(), "swept": sorted(swept, key=swept.get),
              "radius_um": args.radius}
    gates_all = []
    register_inputs = {}
    used = set()
    touched = set()
    # The register with the least time between its old data and its required time chooses its spares first.
    pairs.sort(key=lambda pair: required.get(pair[0], 0.0) - arrivals.get(start.pin_net(pair[1], "D"), 0.0))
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
                    args.gate_delay, args.wire_delay)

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
        trees.append((name, start_name, synth_name, tree))

        mapper = Mapper()
        output, positive = mapper.signal(tree)
        if not positive:
            output = mapper.add(INVERTER, [output])

        # SPARE CHOICE
        # From the register back to the leaves, each gate takes the nearest free spare that can stand for it to
        # the mean place of its inputs' drivers and its load.
        chosen = {}
        loads = {len(mapper.gates) - 1: anchor}
        for index in range(len(mapper.gates) - 1, -1, -1):
            gate = mapper.gates[index]
            points = [loads.get(index, anchor)]
            points += [place_of(source["net"]) or anchor for source in gate["inputs"] if "net" in source]
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            free = [(abs(spare["place"][0] - target[0]) + abs(spare["place"][1] - target[1]), spare_name, pins)
                    for kind, pins in STANDS_FOR[gate["kind"]]
                    for spare_name, spare in spares.items() if spare["kind"] == kind and spare_name not in used]
            if not free:
                raise SystemExit(f"eco_spares: no free spare for a {gate['kind']} is left")
            distance, spare_name, pins = min(free)
            used.add(spare_name)
            chosen[index] = {"spare": spare_name, "place": spares[spare_name]["place"], "target": target,
                             "pins": pins}
            for source in gate["inputs"]:
                if "gate" in source:
                    loads[source["gate"]] = spares[spare_name]["place"]

        # NETS
        for index, gate in enumerate(mapper.gates):
            spare_name = chosen[index]["spare"]
            gate["spare"] = spare_name
            gate["output"] = f"{args.prefix}{spare_name}_y"
            gate["pins"] = {}
            for pin, source in zip(chosen[index]["pins"], gate["inputs"]):
                net = source["net"] if "net" in source else f"{args.prefix}{mapper.gates[source['gate']]['spare']}_y"
                gate["pins"][pin] = net
            gate["place"] = chosen[index]["place"]
        for index, gate in enumerate(mapper.gates):
            for pin, net in gate["pins"].items():
                touched.add(net)
            touched.add(gate["output"])
            touched.add(spares[gate["spare"]]["tie"])
        # Arrival at the register on the spares' places, as the literals were judged.
        def distance_between(first, second):
            return abs(first[0] - second[0]) + abs(first[1] - second[1])

        gate_arrival = {}
        for index, gate in enumerate(mapper.gates):
            latest = 0.0
            for source in gate["inputs"]:
                if "net" in source:
                    place = place_of(source["net"]) or anchor
                    latest = max(latest, arrivals[source["net"]] + args.wire_delay * distance_between(place, gate["place"]))
                else:
                    other = mapper.gates[source["gate"]]
                    latest = max(latest, gate_arrival[source["gate"]]
                                 + args.wire_delay * distance_between(other["place"], gate["place"]))
            gate_arrival[index] = latest + args.gate_delay
        estimate = gate_arrival[output["gate"]] + args.wire_delay * distance_between(
            mapper.gates[output["gate"]]["place"], anchor)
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
            "estimated_arrival_ps": round(estimate, 1),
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

    # CHECK
    # Every tree again on patterns of another seed, which it was not chosen on.
    start_check = SweptSignatures(start, cells, 2, swept)
    synth_check = SweptSignatures(synth, cells, 2, swept)

    def recheck(tree):
        if tree[0] == "net":
            value = start_check.net_value(tree[1])
            return value if tree[2] else ~value & start_check.mask
        values = [recheck(child) for child in tree[1]]
        result = values[0]
        for value in values[1:]:
            result = result & value if tree[0] == "and" else result | value
        return result

    for name, start_name, synth_name, tree in trees:
        if recheck(tree) != synth_check.net_value(synth.pin_net(synth_name, "D")):
            raise SystemExit(f"eco_spares: the change of {name} fails on the patterns of the second seed")
    print(f"ECO spares: every change holds on {start_check.mask.bit_length()} patterns of a second seed")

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
              + ", ".join(f"{g['spare']} ({g['kind']})" for g in entry["gates"])
              + f"; arrival {entry['estimated_arrival_ps']} ps estimated, {entry['required_ps']} ps required")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        raise SystemExit(f"eco_spares: {error}")
