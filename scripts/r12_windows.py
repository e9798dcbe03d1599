#!/usr/bin/env python3
import argparse
import sys

DERATE_EARLY = 0.95
DERATE_LATE = 1.05

# Release 1.2's clock windows (doc/plan.rst, "Clock windows of release 1.2"), nominal ps at SS on the sign-off's
# extraction. The port spread counts from the mean over every register, as the sign-off reads it.
WINDOWS = {
    "stage_a": (250.0, 290.0),
    "stage_b": (270.0, 306.0),
    "cq_port": (250.0, 306.0),
    "sram": (260.0, 300.0),
}
PORT_SPREAD_PS = 30.0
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
            rows.append({"pin": pin, "kind": kind, "nominal": 0.5 * (early / DERATE_EARLY + late / DERATE_LATE),
                         "middle": 0.5 * (early + late)})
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

    for kind, (low, high) in WINDOWS.items():
        members = [r for r in rows if r["kind"] == kind]
        if not members:
            continue
        first = min(members, key=lambda r: r["nominal"])
        last = max(members, key=lambda r: r["nominal"])
        outside = [r for r in members if not low <= r["nominal"] <= high]
        print(f"{kind}: {len(members)} pins, {first['nominal']:.1f} to {last['nominal']:.1f} ps nominal "
              f"(window {low:.0f} to {high:.0f})")
        if outside:
            faults.append(f"{len(outside)} {kind} pins outside {low:.0f} to {high:.0f} ps, "
                          f"{first['nominal']:.1f} at {first['pin']} to {last['nominal']:.1f} at {last['pin']}")

    registers = [r for r in rows if r["kind"] != "sram"]
    mean = sum(r["middle"] for r in registers) / len(registers)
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
