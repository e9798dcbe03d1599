#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import OUTPUT_PINS, Netlist, NetlistError

HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
TIE = re.compile(r"^TIE")
CLOCK_PINS = {"CLK", "clk"}
SELECT_FANOUT = 8
SHOWN_PER_RULE = 10


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.inputs = {netlist.port_net(p) for p, d in netlist.ports.items() if d == "input"}
        self.holds = set()
        for name, (master, _) in netlist.instances.items():
            if not HOLD_NAME.match(name):
                continue
            if not HOLD_MASTER.match(master):
                raise NetlistError(f"{name} is a {master}, not a buffer")
            self.holds.add(name)
        self.register_d = {}
        self.select_trees = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def input_nets(self, instance):
        nets = []
        for pin, connected in self.netlist.instances[instance][1].items():
            if pin in OUTPUT_PINS:
                continue
            nets.extend(self.netlist.find(n) for n in connected if "'" not in n)
        return nets

    def is_gate(self, instance):
        pins = self.netlist.instances[instance][1]
        if CLOCK_PINS & pins.keys():
            return False
        return len(set(self.input_nets(instance))) >= 2

    def is_register(self, instance):
        pins = self.netlist.instances[instance][1]
        return "D" in pins and "CLK" in pins

    def hold_loads(self, net):
        return [i for i, pin in self.netlist.loads.get(net, []) if pin == "A" and i in self.holds]

    # HOLD CHAINS
    def chains(self):
        found = []
        seen = set()
        for head in sorted(self.holds, key=hold_order):
            feed = self.netlist.pin_net(head, "A")
            driver = self.netlist.driver.get(feed)
            if driver and driver[0] in self.holds:
                continue
            members, nets, queue = [], [], [head]
            while queue:
                buffer = queue.pop(0)
                members.append(buffer)
                seen.add(buffer)
                net = self.netlist.pin_net(buffer, "Y")
                nets.append(net)
                queue.extend(self.hold_loads(net))
            found.append((members, feed, nets))
        looped = self.holds - seen
        if looped:
            raise NetlistError(f"{len(looped)} hold buffers in a loop, first {min(looped, key=hold_order)}")
        return found

    def registers_reached(self, nets):
        return sorted({i for net in nets for i, pin in self.netlist.loads.get(net, [])
                       if pin == "D" and self.is_register(i)})

    def reaches_register_d(self, net):
        if net not in self.register_d:
            nets, queue = [], [net]
            while queue:
                current = queue.pop()
                nets.append(current)
                queue.extend(self.netlist.pin_net(b, "Y") for b in self.hold_loads(current))
            self.register_d[net] = bool(self.registers_reached(nets))
        return self.register_d[net]

    # SHARED SELECTS
    def select_root(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if not driver or not REPEATER.match(self.master(driver[0])):
                return net
            net = self.netlist.pin_net(driver[0], "A")
        raise NetlistError(f"buffers and inverters in a loop at net {net}")

    def select_gates(self, root):
        if root not in self.select_trees:
            gates, seen, queue = set(), set(), [root]
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in self.netlist.loads.get(net, []):
                    master = self.master(instance)
                    if pin == "A" and REPEATER.match(master):
                        queue.append(self.netlist.pin_net(instance, "Y"))
                    elif self.is_gate(instance) and any(
                            self.reaches_register_d(self.netlist.pin_net(instance, p))
                            for p in self.netlist.instances[instance][1] if p in OUTPUT_PINS):
                        gates.add(instance)
            self.select_trees[root] = gates
        return self.select_trees[root]

    def is_constant(self, net):
        driver = self.netlist.driver.get(net)
        return bool(driver) and TIE.match(self.master(driver[0])) is not None

    def source_ports(self, root):
        ports, seen, queue = set(), set(), [root]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.inputs:
                ports.add(net)
            driver = self.netlist.driver.get(net)
            if driver and not CLOCK_PINS & self.netlist.instances[driver[0]][1].keys():
                queue.extend(self.input_nets(driver[0]))
        return sorted(ports)


def hold_order(name):
    return int(name[4:])


def port_name(netlist, net):
    names = sorted(p for p, d in netlist.ports.items() if d == "input" and netlist.port_net(p) == net)
    return names[0] if names else net


def check(design):
    netlist = design.netlist
    pin_faults, select_faults, selects = [], [], {}
    chains = design.chains()
    for members, feed, nets in chains:
        held = " ".join(members)
        loads = sorted({i for net in nets for i, _ in netlist.loads.get(net, []) if i not in design.holds})

        # RULE PIN
        if feed in design.inputs:
            if len(loads) == 1 and REPEATER.match(design.master(loads[0])):
                target = f"its port buffer {loads[0]}"
            else:
                target = f"{len(loads)} loads, first {loads[0] if loads else 'none'}"
            pin_faults.append(f"FAIL {held} between input {port_name(netlist, feed)} and {target}")
            continue

        # RULE SELECT
        # A hold chain after a gate delays every input of the gate. The chain fails when it ends on a register D and
        # one of the gate's inputs is a select, the root of a buffer and inverter tree whose branches enter at least
        # SELECT_FANOUT gates that feed register D pins. Buffered copies of a select count as one net.
        driver = netlist.driver.get(feed)
        if not driver or not design.is_gate(driver[0]):
            continue
        registers = design.registers_reached(nets)
        if not registers:
            continue
        gate = driver[0]
        for net in sorted(set(design.input_nets(gate))):
            root = design.select_root(net)
            if design.is_constant(root):
                continue
            gates = design.select_gates(root)
            if len(gates) < SELECT_FANOUT:
                continue
            if root not in selects:
                selects[root] = [len(gates), design.source_ports(root), 0]
            selects[root][2] += 1
            ports = ", ".join(port_name(netlist, p) for p in selects[root][1]) or "no input port"
            extra = f", {len(registers) - 1} more" if len(registers) > 1 else ""
            select_faults.append(
                f"FAIL {held} after {gate}/{driver[1]} ({design.master(gate)}), crossed by select net {net} "
                f"(root {root}, {len(gates)} gates, from {ports}), before {registers[0]}{extra}")
            break
    return chains, pin_faults, select_faults, selects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        design = Design(Netlist(args.netlist))
        chains, pin_faults, select_faults, selects = check(design)
    except IndexError:
        print(f"HOLD PLACEMENT ERROR: cannot read {args.netlist}: it ends inside a statement")
        return 2
    except (NetlistError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"HOLD PLACEMENT ERROR: cannot read {args.netlist}: {error}")
        return 2

    lines = [f"netlist {args.netlist}", f"hold buffers {len(design.holds)}, chains {len(chains)}"]
    for root, (count, ports, held) in sorted(selects.items(), key=lambda item: -item[1][2]):
        names = ", ".join(port_name(design.netlist, p) for p in ports) or "no input port"
        lines.append(f"select {root} from {names}: {count} gates into registers, hold chains behind them {held}")
    lines.extend(pin_faults)
    lines.extend(select_faults)

    buffers = len(design.holds)
    if pin_faults or select_faults:
        summary = (f"HOLD PLACEMENT FAIL: {buffers} hold buffers in {len(chains)} chains, "
                   f"{len(pin_faults)} on a port net (pin), {len(select_faults)} behind a shared select (select)")
    else:
        summary = (f"HOLD PLACEMENT PASS: {buffers} hold buffers in {len(chains)} chains, "
                   f"none on a port net or behind a shared select")
    lines.append(summary)

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")

    for faults in (pin_faults, select_faults):
        for line in faults[:SHOWN_PER_RULE]:
            print(line)
        if len(faults) > SHOWN_PER_RULE:
            print(f"... {len(faults) - SHOWN_PER_RULE} more in {report}")
    print(summary)
    return 1 if pin_faults or select_faults else 0


if __name__ == "__main__":
    sys.exit(main())
