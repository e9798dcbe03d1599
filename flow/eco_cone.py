#!/usr/bin/env python3
"""Finds the logic that a functional ECO adds to a routed database, and the logic that it leaves dead."""
import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import Netlist, NetlistError  # noqa: E402


class EcoError(Exception):
    pass


# LIBERTY FUNCTIONS
def read_functions(paths):
    """Output pins and their Boolean functions for every combinational cell; cells without one are state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("}", position)
                opening = text.find("{", position)
                if opening != -1 and opening < brace:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = brace + 1
            body = text[start:position]
            pins = {}
            outputs = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_end = pin_start
                depth = 1
                while depth:
                    brace = body.find("}", pin_end)
                    opening = body.find("{", pin_end)
                    if opening != -1 and opening < brace:
                        depth += 1
                        pin_end = opening + 1
                    else:
                        depth -= 1
                        pin_end = brace + 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            stateful = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            cells[name] = {
                "outputs": set(pin for pin, kind in pins.items() if kind == "output"),
                "functions": {} if stateful else outputs,
            }
    return cells


EXPRESSION = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text):
    """Turns a Liberty function into a Python expression over integers used as bit vectors."""
    tokens = []
    for name, constant, symbol in EXPRESSION.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        kind, value = peek()
        if kind == "op" and value == "!":
            take()
            return f"(~{primary()})"
        if kind == "op" and value == "(":
            take()
            inner = disjunction()
            if take() != ("op", ")"):
                raise EcoError(f"unbalanced function: {text}")
            result = f"({inner})"
        elif kind == "name":
            take()
            result = f"v['{value}']"
        elif kind == "const":
            take()
            result = "M" if value == "1" else "0"
        else:
            raise EcoError(f"cannot read function: {text}")
        while peek() == ("op", "'"):
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        terms = [primary()]
        while True:
            kind, value = peek()
            if kind == "op" and value in ("*", "&"):
                take()
                terms.append(primary())
            elif kind in ("name", "const") or (kind == "op" and value in ("!", "(")):
                terms.append(primary())
            else:
                return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == ("op", "^"):
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek()[0] == "op" and peek()[1] in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    expression = disjunction()
    if position != len(tokens):
        raise EcoError(f"trailing tokens in function: {text}")
    return compile(f"({expression}) & M", text, "eval")


# SIGNATURES
class Signatures:
    """Bit-parallel random simulation of one netlist. Register, macro and port outputs are free inputs, keyed
    by name, so that two netlists given the same seed see the same values at the same names."""

    def __init__(self, netlist, cells, patterns, seed):
        self.netlist = netlist
        self.mask = (1 << patterns) - 1
        self.values = {}
        self.free = {}
        self.patterns = patterns
        self.seed = seed
        self.cells = cells
        compiled = {}
        gates = []
        for name, (master, pins) in netlist.instances.items():
            if not any(pins.values()):
                continue
            if master not in cells:
                raise EcoError(f"{name}: no Liberty cell {master}")
            functions = cells[master]["functions"]
            for pin in cells[master]["outputs"]:
                for net in pins.get(pin, []):
                    if "'" in net:
                        continue
                    net = netlist.find(net)
                    if pin in functions:
                        key = (master, pin)
                        if key not in compiled:
                            compiled[key] = compile_function(functions[pin])
                        gates.append((name, pin, net, compiled[key]))
                    else:
                        self.values[net] = self.free_value(f"{name}/{pin}")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.values[netlist.find(port)] = self.free_value(port)
        self.evaluate(gates)

    def free_value(self, key):
        value = random.Random(f"{self.seed}:{key}").getrandbits(self.patterns)
        self.free[key] = value
        return value

    def net_value(self, net):
        if net.endswith("'b0") or re.fullmatch(r"\d+'[bB]0+", net):
            return 0
        if re.fullmatch(r"\d+'[bB]1+", net):
            return self.mask
        return self.values.get(self.netlist.find(net))

    def evaluate(self, gates):
        pending = gates
        while pending:
            waiting = []
            for gate in pending:
                name, pin, net, code = gate
                inputs = {}
                ready = True
                master, pins = self.netlist.instances[name]
                for input_pin, nets in pins.items():
                    if not nets or input_pin in self.cells[master]["outputs"]:
                        continue
                    value = self.net_value(nets[0])
                    if value is None:
                        ready = False
                        break
                    inputs[input_pin] = value
                if ready:
                    self.values[net] = eval(code, {"M": self.mask}, {"v": inputs})
                else:
                    waiting.append(gate)
            if len(waiting) == len(pending):
                names = ", ".join(gate[0] for gate in waiting[:5])
                raise EcoError(f"{len(waiting)} gates never get their inputs (a loop or an undriven net): {names}")
            pending = waiting


# PLACEMENT OF THE START DATABASE
def read_locations(def_path):
    locations = {}
    units = 1000
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                words = line.split()
                name = words[1].replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    locations[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return locations


# CONE
# CHANGED REGISTERS
def instance_of(netlist, name):
    """The one instance of a register listed by its RTL name; synthesis appends the kind of flop after a '$'."""
    matches = [instance for instance in netlist.instances if instance.split("$")[0] == name]
    return matches[0] if len(matches) == 1 else None


def read_registers(path, start, synth, program):
    """The changed registers listed in path, one RTL name a line, each as (name, start instance, synthesized
    instance)."""
    names = [line.split("#")[0].strip() for line in Path(path).read_text().splitlines()]
    names = [name for name in names if name]
    if not names:
        raise SystemExit(f"{program}: no changed register is listed")
    registers = []
    for name in names:
        start_name, synth_name = instance_of(start, name), instance_of(synth, name)
        if start_name is None or synth_name is None:
            raise SystemExit(f"{program}: register {name} is not one instance in both netlists")
        registers.append((name, start_name, synth_name))
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--start-def", required=True, help="DEF of the start database, for the drivers' places")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="changed registers, one RTL name a line")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--min-ones", type=int, default=16,
                        help="a net that is 1 or 0 in fewer patterns is never taken as equal, but rebuilt")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out-json", required=True)
    parser.add_argument("--out-tcl", required=True)
    args = parser.parse_args()

    cells = read_functions(args.lib)
    try:
        start = Netlist(args.start)
        synth = Netlist(args.synth)
    except NetlistError as error:
        raise SystemExit(f"eco_cone: {error}")
    registers = []
    for name, start_name, synth_name in read_registers(args.registers, start, synth, "eco_cone"):
        if start_name != synth_name:
            raise SystemExit(f"eco_cone: register {name} is not one instance of the same name in both netlists; "
                             "new or renamed registers are not handled")
        registers.append(start_name)

    start_values = Signatures(start, cells, args.patterns, 1)
    synth_values = Signatures(synth, cells, args.patterns, 1)
    mask = start_values.mask
    locations = read_locations(args.start_def)

    # Start nets by value, each with its driver's place. Clock nets and nets of the changed registers' own
    # data inputs are never taken.
    excluded = set(start.pin_net(name, "D") for name in registers)
    by_value = {}
    for net, value in start_values.values.items():
        if net in excluded or net.startswith("clknet") or net in ("clk", "pclk"):
            continue
        by_value.setdefault(value, []).append(net)

    def driver_place(net):
        driver = start.driver.get(net)
        if driver is None:
            return None
        return locations.get(driver[0])

    # WALK
    added = {}
    new_nets = {}
    connections = []
    reused = {}
    register_inputs = {}
    for register in registers:
        anchor = locations.get(register)
        if anchor is None:
            raise SystemExit(f"eco_cone: register {register} has no place in the start DEF")

        def start_net_for(net):
            value = synth_values.net_value(net)
            if value is None:
                raise SystemExit(f"eco_cone: net {net} of the patched netlist has no value")
            ones = bin(value).count("1")
            if min(ones, args.patterns - ones) < args.min_ones:
                return None
            candidates = by_value.get(value, [])
            if not candidates:
                return None

            def distance(candidate):
                place = driver_place(candidate)
                if place is None:
                    return float("inf")
                return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

            return min(candidates, key=lambda candidate: (distance(candidate), candidate))

        def visit(net):
            net = synth.find(net)
            if net in new_nets:
                return new_nets[net]
            if "'" in net:
                raise SystemExit(f"eco_cone: constant {net} inside the cone")
            match = start_net_for(net)
            if match is not None:
                reused[net] = match
                new_nets[net] = ("start", match)
                return new_nets[net]
            driver = synth.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco_cone: net {net} has no driver and no equal net in the start database")
            instance, pin = driver
            master, pins = synth.instances[instance]
            if pin not in cells[master]["functions"]:
                raise SystemExit(f"eco_cone: {instance}/{pin} is state with no equal net in the start database")
            new_name = args.prefix + re.sub(r"[^A-Za-z0-9]+", "_", instance).strip("_")
            new_net = args.prefix + "net_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
            new_nets[net] = ("new", new_net)
            added[new_name] = master
            for other_pin, nets in pins.items():
                if not nets:
                    continue
                if other_pin in cells[master]["outputs"]:
                    if synth.find(nets[0]) == net:
                        connections.append((new_name, other_pin, new_net))
                    continue
                source = nets[0]
                if "'" in source:
                    raise SystemExit(f"eco_cone: {instance}/{other_pin} is tied to {source}; ties are not handled")
                kind, target = visit(source)
                connections.append((new_name, other_pin, target))
            return new_nets[net]

        kind, target = visit(synth.pin_net(register, "D"))
        register_inputs[register] = target

    # DEAD LOGIC
    # The changed registers' old data nets lose their load, and a cell is dead once none of its outputs has a
    # load or a port left. A start net that the new cone reads keeps its driver.
    reads = set(target for _, _, target in connections) | set(register_inputs.values())
    removed = []
    lost = [start.pin_net(name, "D") for name in registers]
    load_count = {net: len(loads) for net, loads in start.loads.items()}
    for net in lost:
        load_count[net] -= 1
    dead = set()
    while lost:
        net = lost.pop()
        if load_count.get(net, 0) > 0 or net in reads or net in start.ports:
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] in dead:
            continue
        instance = driver[0]
        master, pins = start.instances[instance]
        if not cells[master]["functions"]:
            continue
        outputs = [start.find(n) for pin in cells[master]["outputs"] for n in pins.get(pin, []) if "'" not in n]
        if any(load_count.get(o, 0) > 0 or o in reads or o in start.ports for o in outputs):
            continue
        dead.add(instance)
        removed.append(instance)
        for pin, nets in pins.items():
            if pin in cells[master]["outputs"]:
                continue
            for source in nets:
                if "'" in source:
                    continue
                source = start.find(source)
                load_count[source] -= 1
                lost.append(source)

    # Nets whose pins change: each new net, each start net that the cone reads, and each net of a removed cell.
    touched = set(target for kind, target in new_nets.values() if kind == "new")
    touched |= set(reused.values())
    touched |= set(register_inputs.values())
    touched |= set(start.pin_net(name, "D") for name in registers)
    for instance in removed:
        for pin, nets in start.instances[instance][1].items():
            touched |= set(start.find(n) for n in nets if "'" not in n)
    touched = sorted(net for net in touched if start.ports.get(net) != "input" or net in reused.values())

    report = {
        "registers": registers,
        "added": dict(sorted(added.items())),
        "removed": sorted(removed),
        "reused_nets": dict(sorted(reused.items())),
        "register_inputs": register_inputs,
        "nets_touched": touched,
        "patterns": args.patterns,
    }
    Path(args.out_json).write_text(json.dumps(report, indent=1) + "\n")

    # EDITS FOR THE LAYOUT SESSION
    lines = ["# Written by flow/eco_cone.py: the edits of the ECO's cone, read by the ECO stage."]
    lines.append("set eco_added {")
    lines += [f"  {{{name} {master}}}" for name, master in sorted(added.items())]
    lines.append("}")
    lines.append("set eco_connections {")
    lines += [f"  {{{{{instance}}} {pin} {{{net}}}}}" for instance, pin, net in connections]
    lines.append("}")
    lines.append("set eco_register_inputs {")
    lines += [f"  {{{{{register}}} {{{net}}}}}" for register, net in register_inputs.items()]
    lines.append("}")
    lines.append("set eco_removed {")
    lines += [f"  {{{name}}}" for name in sorted(removed)]
    lines.append("}")
    Path(args.out_tcl).write_text("\n".join(lines) + "\n")
    print(f"ECO cone: {len(registers)} registers, {len(added)} cells added, {len(removed)} removed, "
          f"{len(reused)} start nets read, {len(touched)} nets with other pins")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        raise SystemExit(f"eco_cone: {error}")
