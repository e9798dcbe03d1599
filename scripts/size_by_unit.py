"""Tabulate trial-synthesis cell counts by unit for each lane count."""

import re
import sys
from pathlib import Path

UNITS = {
    "nie_intake": "Intake",
    "nie_prp_builder": "PRP builder",
    "nie_cid_table": "Command ID table",
    "nie_mem_banks": "Bank controllers and read mux",
    "nie_mem_pair": "Bank controllers and read mux",
    "nie_axi_slave": "AXI slave",
    "nie_cpl_scanner": "Scanner",
    "nie_cpl_merge": "Completion merge",
    "nie_doorbell": "Doorbell unit",
    "nie_regs": "Registers",
    "nie_apb_bridge": "APB bridge",
    "nie_passthru": "Pass-through",
    "nie_sync2": "Synchronizers and reset",
    "nie_reset_sync": "Synchronizers and reset",
    "nie_clock_gate": "Clock gates",
    "nie_sram_256x128": "Macro wrappers",
    "nie_sram_256x34": "Macro wrappers",
    "flexen_nie": "Top-level glue",
}


def read_counts(report):
    counts = {}
    module = None
    for line in report.read_text().splitlines():
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            module = header.group(1).lstrip("\\")
            continue
        total = re.match(r"^\s+(\d+)\s+[\d.]+ cells$", line)
        if total and module and module != "design hierarchy":
            base = re.sub(r"(\$.*|__.*)$", "", module)
            if base not in UNITS:
                sys.exit(f"unknown module {module} in {report}")
            counts[base] = counts.get(base, 0) + int(total.group(1))
    if not counts:
        sys.exit(f"no module counts in {report}")
    return counts


def main():
    reports = [Path(arg) for arg in sys.argv[1:]]
    tables = {}
    for report in reports:
        lanes = re.search(r"lanes(\d)", str(report))
        if not lanes:
            sys.exit(f"cannot tell the lane count of {report}")
        tables[int(lanes.group(1))] = read_counts(report)

    lane_counts = sorted(tables)
    groups = sorted(set(UNITS.values()), key=list(UNITS.values()).index)
    print("Unit".ljust(32) + "".join(f"{lanes} lanes".rjust(10) for lanes in lane_counts))
    for group in groups:
        row = []
        for lanes in lane_counts:
            row.append(sum(n for m, n in tables[lanes].items() if UNITS[m] == group))
        print(group.ljust(32) + "".join(f"{n:,}".rjust(10) for n in row))
    print("Total".ljust(32) + "".join(f"{sum(tables[l].values()):,}".rjust(10) for l in lane_counts))


main()
