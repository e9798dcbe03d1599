#!/usr/bin/env python3
import argparse
import sys

# Release 1.2's clock windows (doc/plan.rst, "Clock windows of release 1.2") on the sign-off's extraction at SS. A
# register's arrival is midway between its early and late arrival, as the sign-off reads it, and the port windows
# count from the mean over every register, as the port budgets do.
RELATIVE_WINDOWS = {
    "stage_a": (-30.0, 20.0),
    "stage_b": (-35.0, 35.0),
    "cq_port": (-35.0, 35.0),
}
SRAM_WINDOW_PS = (255.0, 300.0)
PORT_SPREAD_PS = 35.0
PORT_KINDS = ("stage_a", "stage_b", "cq_port", "port")


def read(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["pin", "kind", "early_ps", "late_ps"]:
            raise ValueError(f"{path} does not start with the expected columns")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            pin, kind, early, late = fields[0], fields[1], float(fields[2]), float(fields[3])
            rows.append({"pin": pin, "kind": kind, "middle": 0.5 * (early + late)})
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold release 1.2's clock windows on the sign-off's extraction.")
    parser.add_argument("--arrivals", required=True, help="table written by scripts/r12_windows.tcl at SS")
    args = parser.parse_args()
    try:
        rows = read(args.arrivals)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the arrivals: {error}")
        return 2
    counts = {kind: sum(1 for r in rows if r["kind"] == kind) for kind in ("stage_a", "stage_b", "cq_port", "sram")}
    expected = {"stage_a": 296, "stage_b": 296, "cq_port": 256, "sram": 16}
    faults = [f"{counts[k]} {k} pins found, {n} expected" for k, n in expected.items() if counts[k] != n]

    registers = [r for r in rows if r["kind"] != "sram"]
    mean = sum(r["middle"] for r in registers) / len(registers)
    windows = {kind: (mean + low, mean + high) for kind, (low, high) in RELATIVE_WINDOWS.items()}
    windows["sram"] = SRAM_WINDOW_PS
    for kind, (low, high) in windows.items():
        members = [r for r in rows if r["kind"] == kind]
        first = min(members, key=lambda r: r["middle"])
        last = max(members, key=lambda r: r["middle"])
        outside = [r for r in members if not low <= r["middle"] <= high]
        print(f"{kind}: {len(members)} pins, {first['middle']:.1f} to {last['middle']:.1f} ps (window {low:.1f} to {high:.1f})")
        if outside:
            faults.append(f"{len(outside)} {kind} pins outside {low:.1f} to {high:.1f} ps, "
                          f"{first['middle']:.1f} at {first['pin']} to {last['middle']:.1f} at {last['pin']}")
    ports = [r for r in registers if r["kind"] in PORT_KINDS]
    worst = max(ports, key=lambda r: abs(r["middle"] - mean))
    spread = abs(worst["middle"] - mean)
    print(f"port registers: {len(ports)} within {spread:.1f} ps of the mean {mean:.1f} ps over {len(registers)} "
          f"registers, worst {worst['pin']} at {worst['middle']:.1f} (limit {PORT_SPREAD_PS:.0f})")
    if spread > PORT_SPREAD_PS:
        over = sum(1 for r in ports if abs(r["middle"] - mean) > PORT_SPREAD_PS)
        faults.append(f"{over} port registers over {PORT_SPREAD_PS:.0f} ps from the mean, worst {worst['pin']}")

    for fault in faults:
        print(f"FAIL {fault}")
    print("R12 WINDOWS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


sys.exit(main())
