import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

SEQUENTIAL_CELL = re.compile(r"(ASYNC_DFF|DFF|SDF|DHL|DLL)")
MAPPED_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]+_$")
CHUNK = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|;|[^;/\\]+|[/\\]", re.S)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
HEADER = re.compile(r"module\s+(\S+)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DATA_PIN = re.compile(r"(\.D\s*\(\s*)((?:\\\S+\s|[^()\\])*?)(\s*\))", re.S)
NET_NAME = r"(?<![\w$\\.])%s(?![\w$\[])"
CUT_PREFIX = "eco_cut_"
MAX_ROUNDS = 10


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def statements(text):
    current = []
    for match in CHUNK.finditer(text):
        current.append(match.group(0))
        if match.group(0) == ";":
            yield "".join(current)
            current = []
    yield "".join(current)


def shown(code):
    return " ".join(code.split())[:100]


def split_comments(statement):
    code = COMMENT.sub(" ", statement)
    lead = re.match(r"(\s*(?:/\*.*?\*/\s*|//[^\n]*\s*)*)", statement, re.S).group(1)
    return lead, code.strip().rstrip(";").strip()


# NETLIST PREPARATION
# Registers lose the suffix that synthesis adds to their names ($_SDFFE_PP0P_), so that both netlists pair
# by the RTL name. Each register and output bit in cuts is driven from an input of its own, eco_cut_N, in
# both copies, so that point drops out of the comparison while its register output stays paired.
def prepare(source, target, drop_ports, cuts):
    text = Path(source).read_text()
    ports = []
    outputs = set()
    registers = set()
    instances = set()
    header = None
    body = []
    ended = False
    cut_inputs = {name: f"{CUT_PREFIX}{index}" for index, name in enumerate(sorted(cuts))}
    cut_done = set()
    unconnected = 0

    for statement in statements(text):
        lead, code = split_comments(statement)
        if not code:
            body.append(statement)
            continue
        word = code.split(None, 1)[0]
        if ended:
            raise NetlistError(f"{source}: text after endmodule: {shown(code)}")
        if word == "endmodule":
            ended = True
            body.append(statement)
            continue

        if word == "module":
            if header is not None:
                raise NetlistError(f"{source}: more than one module; a flat netlist is expected")
            match = HEADER.match(code)
            if not match:
                raise NetlistError(f"{source}: cannot read the module header")
            ports = [plain(port.strip()) for port in match.group(2).split(",")]
            header = (lead, match.group(1))
            continue

        match = DECLARATION.match(code) if word in ("input", "output", "inout", "wire") else None
        if word in ("input", "output", "inout", "wire"):
            if not match:
                raise NetlistError(f"{source}: cannot read {shown(code)}")
            kind, high, low, names = match.groups()
            names = [plain(name.strip()) for name in names.split(",")]
            if kind == "output":
                bits = [f"[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)] \
                    if high is not None else [""]
                for name in names:
                    outputs.update(name + bit for bit in bits)
            if kind == "output" and any(name in drop_ports for name in names):
                if any(name not in drop_ports for name in names):
                    raise NetlistError(f"{source}: {shown(code)} declares a dropped port beside others")
                statement = lead + statement[len(lead):].replace("output", "wire", 1)
            body.append(statement)
            continue

        if word == "assign":
            body.append(statement)
            continue

        match = INSTANCE.match(code)
        if not match:
            raise NetlistError(f"{source}: cannot read {shown(code)}")
        cell, name = plain(match.group(1)), plain(match.group(2))

        # Fill and tap cells have no pins.
        if not match.group(3).strip():
            unconnected += 1
            continue
        if SEQUENTIAL_CELL.match(cell):
            register = MAPPED_SUFFIX.sub("", name)
            if register in registers:
                raise NetlistError(f"{source}: two registers are named {register}")
            registers.add(register)
            statement = statement.replace(escaped(name).rstrip(), escaped(register).rstrip(), 1)
            if register in cut_inputs:
                statement, count = DATA_PIN.subn(lambda m: m.group(1) + cut_inputs[register] + m.group(3),
                                                 statement)
                if count != 1:
                    raise NetlistError(f"{source}: register {register} has no single D pin to cut")
                cut_done.add(register)
            name = register
        if name in instances:
            raise NetlistError(f"{source}: instance {name} appears twice")
        instances.add(name)
        body.append(statement)

    if header is None or not ended:
        raise NetlistError(f"{source}: the netlist holds no whole module")

    # OUTPUT CUTS
    # The output's own net keeps its driver and readers under a new name, and the port takes the cut input.
    output_cuts = []
    for point in sorted(set(cut_inputs) - cut_done):
        if point not in outputs:
            raise NetlistError(f"{source}: {point} is neither a register nor an output bit, so it cannot be cut")
        if point.split("[")[0] in drop_ports:
            raise NetlistError(f"{source}: {point} is on a dropped port")
        inner = f"{cut_inputs[point]}_net"
        pattern = re.compile(NET_NAME % re.escape(point))
        if "[" not in point:
            pattern = re.compile(NET_NAME % re.escape(point) + r"(?!\s*\[)")
        for index, statement in enumerate(body):
            _, code = split_comments(statement)
            if code.split(None, 1)[0:1] in (["input"], ["output"], ["inout"], ["wire"]):
                continue
            body[index] = pattern.sub(inner, statement)
        output_cuts.append((point, inner))

    for name in instances:
        if name.startswith(CUT_PREFIX):
            raise NetlistError(f"{source}: the netlist already has an instance named {name}")

    lead, module = header
    kept = [port for port in ports if port not in drop_ports]
    new_inputs = [cut_inputs[point] for point in sorted(cut_inputs)]
    lines = [f"{lead}module {module}(" + ", ".join(escaped(port) for port in kept + new_inputs) + ");"]
    lines += [f"  input {port};" for port in new_inputs]
    lines += [f"  wire {inner};" for _, inner in output_cuts]
    assigns = [f"\n  assign {point} = {cut_inputs[point]};" for point, _ in output_cuts]
    closing = body.pop()
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
        handle.write("".join(body))
        handle.write("".join(assigns))
        handle.write(closing)
    outputs = {bit for bit in outputs if bit.split("[")[0] not in drop_ports}
    return registers, outputs, unconnected


# COMPARISON
def compare(checker, work, golden, candidate, drop_ports, cuts):
    work.mkdir(parents=True, exist_ok=True)
    (work / "points.txt").unlink(missing_ok=True)
    golden_registers, golden_outputs, golden_unconnected = prepare(golden, work / "in" / "golden.v",
                                                                   drop_ports, cuts)
    candidate_registers, candidate_outputs, candidate_unconnected = prepare(candidate, work / "in" / "candidate.v",
                                                                            drop_ports, cuts)
    print(f"{len(golden_registers)} and {len(candidate_registers)} registers, "
          f"{golden_unconnected} and {candidate_unconnected} instances without pins (fill and tap cells) left out")
    one_sided = sorted(golden_registers ^ candidate_registers) + sorted(golden_outputs ^ candidate_outputs)
    if one_sided:
        raise NetlistError("registers or outputs in one netlist only: " + ", ".join(one_sided[:20]))

    start = time.monotonic()
    result = subprocess.run([checker, str(work)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    print(result.stdout.rstrip())
    points_file = work / "points.txt"
    if result.returncode not in (0, 1, 3) or not points_file.exists():
        raise NetlistError(f"the equivalence checker gave no answer in {work} (exit {result.returncode})")
    partial = result.returncode == 3

    points = set()
    for line in points_file.read_text().splitlines():
        kind, _, name = line.partition(" ")
        if kind not in ("register", "point") or not name:
            raise NetlistError(f"{points_file}: cannot read '{line}'")
        if kind == "register" and name not in golden_registers:
            raise NetlistError(f"{points_file}: {name} is not a register of the netlists")
        points.add(name)
    if (result.returncode == 0) != (not points):
        raise NetlistError(f"{points_file}: exit {result.returncode} with {len(points)} points")
    return points, golden_registers, seconds, partial


def read_list(path):
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            raise NetlistError(f"{path}:{number}: one name a line is expected, found '{line}'")
        names.append(line)
    if len(set(names)) != len(names):
        raise NetlistError(f"{path}: a name is listed twice")
    return set(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--checker", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--exceptions", help="points that must differ, and no others")
    parser.add_argument("--registers-out", help="machine-readable list of the differing registers")
    args = parser.parse_args()

    work = Path(args.work)
    drop_ports = set(args.drop_port)
    passed = True
    if args.registers_out:
        Path(args.registers_out).unlink(missing_ok=True)
    try:
        for path in (args.golden, args.candidate, args.exceptions):
            if path and not Path(path).is_file():
                raise NetlistError(f"{path} is missing")

        # WHOLE COMPARISON
        print(f"comparing {args.golden} (golden) with {args.candidate} (candidate)")
        points, registers, seconds, partial = compare(args.checker, work / "whole", args.golden, args.candidate,
                                                      drop_ports, set())
        # A partial answer names some differing points and leaves others undecided. The points found are cut and
        # the rest compared again, until a comparison decides every point that is left.
        rounds = 0
        while partial:
            rounds += 1
            if rounds > MAX_ROUNDS:
                raise NetlistError(f"no whole answer after {MAX_ROUNDS} rounds")
            print(f"whole comparison, round {rounds}: {len(points)} points differ so far, the rest undecided")
            more, _, more_seconds, partial = compare(args.checker, work / f"whole_{rounds}", args.golden,
                                                     args.candidate, drop_ports, points)
            points |= more
            seconds += more_seconds
        print(f"whole comparison: {len(points)} points differ ({seconds:.0f} s)")
        for point in sorted(points):
            kind = "register" if point in registers else "point"
            print(f"  differs: {kind} {point}")

        # REST WITH THE LISTED POINTS CUT
        listed = read_list(args.exceptions) if args.exceptions else set(points)
        if listed:
            rest, _, seconds, partial = compare(args.checker, work / "rest", args.golden, args.candidate,
                                                drop_ports, listed)
            if partial:
                print("FAIL the comparison with the listed points cut left points undecided")
            print(f"comparison with {len(listed)} listed points cut: {len(rest)} points differ ({seconds:.0f} s)")
            for point in sorted(rest):
                print(f"  differs outside the list: {point}")
            passed = not rest and not partial

        # JUDGEMENT
        # The differing points must equal the list: a listed point that no longer differs means that the
        # list is stale or that the change did not reach the netlist.
        for point in sorted(points - listed):
            print(f"FAIL differs, not listed: {point}")
        for point in sorted(listed - points):
            print(f"FAIL listed, does not differ: {point}")
        passed = passed and points == listed

        if args.registers_out:
            Path(args.registers_out).parent.mkdir(parents=True, exist_ok=True)
            with open(args.registers_out, "w") as handle:
                handle.write(f"# Registers whose next-state function differs between {args.golden} and "
                             f"{args.candidate}, written by scripts/eco_equiv.py\n")
                handle.writelines(f"{name}\n" for name in sorted(points & registers))
            print(f"{len(points & registers)} differing registers written to {args.registers_out}")
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    print("netlist equivalence: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
