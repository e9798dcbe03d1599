#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, NetlistError

CHAIN_COUNT = 24
CHAIN_MAX = 500
CLOCK_PORTS = {"clk", "pclk"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
OFF_CHAIN = re.compile(r"reset_sync\.")
BUFFER_DEPTH = 64


def clock_root(netlist, net):
    for _ in range(BUFFER_DEPTH):
        if netlist.ports.get(net) == "input":
            return net
        if net not in netlist.driver:
            return None
        instance, _ = netlist.driver[net]
        master = netlist.instances[instance][0]
        if master.startswith("ICG"):
            net = netlist.pin_net(instance, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = netlist.pin_net(instance, "A")
        else:
            return None
    return None


def next_steps(netlist, net, end, inverted, depth=0):
    """Scan inputs and the chain's output port reached from a net through buffers and inverters."""
    found = []
    if net == end:
        found.append(("port", None, inverted))
    if depth > BUFFER_DEPTH:
        raise NetlistError(f"buffers beyond depth {BUFFER_DEPTH} after net {net}")
    for instance, pin in netlist.loads.get(net, []):
        master = netlist.instances[instance][0]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", instance, inverted))
        elif pin == "A" and BUFFER.match(master):
            found.extend(next_steps(netlist, netlist.pin_net(instance, "Y"), end, inverted, depth + 1))
        elif pin == "A" and INVERTER.match(master):
            found.extend(next_steps(netlist, netlist.pin_net(instance, "Y"), end, not inverted, depth + 1))
    return found


def trace(netlist, index):
    start = netlist.port_net(f"scan_in[{index}]")
    end = netlist.port_net(f"scan_out[{index}]")
    flops, domains = [], set()
    net, inverted = start, False
    while True:
        steps = next_steps(netlist, net, end, inverted)
        if len(steps) != 1:
            names = ", ".join(s[1] or "scan_out" for s in steps) or "nothing"
            raise NetlistError(f"chain {index} branches or ends after {len(flops)} flops: net {net} reaches {names}")
        kind, flop, inverted = steps[0]
        if kind == "port":
            return flops, domains, inverted
        flops.append(flop)
        if len(flops) > len(netlist.instances):
            raise NetlistError(f"chain {index} loops")
        domains.add(clock_root(netlist, netlist.pin_net(flop, "CLK")))
        net = netlist.pin_net(flop, "QN")
        inverted = not inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--plusargs", help="file of the chains' lengths and polarities for the shift simulation")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"FAIL cannot read {args.netlist}: {error}")
        return 1

    faults = []
    chains = []
    chained = {}
    for index in range(CHAIN_COUNT):
        try:
            flops, domains, inverted = trace(netlist, index)
        except NetlistError as error:
            faults.append(str(error))
            continue
        for flop in flops:
            if flop in chained:
                faults.append(f"{flop} is on chains {chained[flop]} and {index}")
            chained[flop] = index
        domain = ",".join(sorted(str(d) for d in domains))
        chains.append((index, domain, len(flops), int(inverted), flops[0] if flops else "-", flops[-1] if flops else "-"))
        if not flops:
            faults.append(f"chain {index} holds no flop")
        if len(flops) > CHAIN_MAX:
            faults.append(f"chain {index} holds {len(flops)} flops, more than {CHAIN_MAX}")
        if len(domains) != 1 or not domains <= CLOCK_PORTS:
            faults.append(f"chain {index} is clocked by {domain}")

    # FLOPS OFF THE CHAINS
    flops = {n for n, (master, _) in netlist.instances.items() if FLOP.match(master)}
    scan_flops = {n for n in flops if SCAN_FLOP.match(netlist.instances[n][0])}
    unchained = sorted(scan_flops - set(chained))
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    strays = sorted(n for n in flops - scan_flops if not OFF_CHAIN.search(n))
    if strays:
        faults.append(f"{len(strays)} flops without scan outside the reset synchronizers, first {strays[0]}")

    table = Path(args.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    with table.open("w") as out:
        out.write("chain\tclock\tflops\tinverting\tfirst\tlast\n")
        for row in chains:
            out.write("\t".join(str(v) for v in row) + "\n")
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for index, _, length, inverted, _, _ in chains:
                out.write(f"+chain_length_{index}={length} +chain_invert_{index}={inverted}\n")

    lengths = [row[2] for row in chains]
    print(f"scan chains {len(chains)} traced of {CHAIN_COUNT}, {len(chained)} flops chained, "
          f"{len(flops - scan_flops)} off the chains")
    if lengths:
        print(f"longest chain {max(lengths)} flops (limit {CHAIN_MAX}), shortest {min(lengths)}")
    for index, domain, length, inverted, _, _ in chains:
        print(f"chain {index:2d} {domain:5s} {length:4d} flops, {'inverting' if inverted else 'in phase'}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("scan chain check: " + ("FAIL" if faults or len(chains) != CHAIN_COUNT else "PASS"))
    return 1 if faults or len(chains) != CHAIN_COUNT else 0


if __name__ == "__main__":
    sys.exit(main())
