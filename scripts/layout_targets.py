#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
PASSTHRU_WINDOW_PS = (250.0, 330.0)
CQ_PORT_REGISTERS = "u_axi_slave.drv_wr_data["
CQ_PORT_WINDOW_PS = (250.0, 320.0)
HOLD_AREA_MAX_PCT = 10.0
SLVT_MAX_PCT = 32.0
SRAM_PINS = 16
PASSTHRU_FLOPS = 592
CLOCKS = ("clk", "pclk")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
HOLD_CELL = re.compile(r"^HB\d")
PASSTHRU_STAGES = [
    ("fwd_stage_a", "west to east, stage A"),
    ("fwd_stage_b", "west to east, stage B"),
    ("credit_stage_a", "credit return, stage A"),
    ("credit_stage_b", "credit return, stage B"),
]


class ReadError(Exception):
    pass


def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise ReadError(f"{path} does not start with the columns {columns}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        raise ReadError(f"{path}: '{row[key]}' in column {key} is not a number")


def read_sinks(folder):
    sinks = read_table(folder / "sinks.tsv", ["pin", "kind", "clock", "early_ps", "late_ps"])
    for sink in sinks:
        sink["early"] = number(sink, "early_ps", "sinks.tsv")
        sink["late"] = number(sink, "late_ps", "sinks.tsv")
        if sink["kind"] not in ("sram", "passthru", "flop"):
            raise ReadError(f"sinks.tsv: unknown kind {sink['kind']}")
        if sink["clock"] not in CLOCKS:
            raise ReadError(f"sinks.tsv: {sink['pin']} is clocked by {sink['clock']}")
    return sinks


def clock_targets(sinks, mode):
    """Print the clock figures of one mode and return its misses."""
    faults = []
    srams = [s for s in sinks if s["kind"] == "sram"]
    passthru = [s for s in sinks if s["kind"] == "passthru"]

    # SINK COUNTS
    if len(srams) != SRAM_PINS:
        faults.append(f"{len(srams)} SRAM clock pins found, {SRAM_PINS} expected")
    if len(passthru) != PASSTHRU_FLOPS:
        faults.append(f"{len(passthru)} pass-through stage registers found, {PASSTHRU_FLOPS} expected")

    # INSERTION DELAY
    if sinks:
        latest = max(sinks, key=lambda s: s["late"])
        print(f"{mode}: insertion delay {latest['late']:.1f} ps late at {latest['pin']} "
              f"over {len(sinks)} flop and SRAM clock pins (limit {INSERTION_MAX_PS:.0f})")
        if latest["late"] > INSERTION_MAX_PS:
            over = sum(1 for s in sinks if s["late"] > INSERTION_MAX_PS)
            faults.append(f"insertion delay {latest['late']:.1f} ps at {latest['pin']}, {over} pins over "
                          f"{INSERTION_MAX_PS:.0f}")
        if srams:
            print(f"{mode}: SRAM clock pins late {min(s['late'] for s in srams):.1f} to "
                  f"{max(s['late'] for s in srams):.1f} ps (estimate, typical-only macro Liberty)")

    # SKEW
    # Skew is the spread of the late arrivals over one clock's flop and SRAM clock pins.
    for clock in CLOCKS:
        members = [s for s in sinks if s["clock"] == clock]
        if not members:
            faults.append(f"no sinks on {clock}")
            continue
        earliest = min(members, key=lambda s: s["late"])
        latest = max(members, key=lambda s: s["late"])
        skew = latest["late"] - earliest["late"]
        print(f"{mode}: skew on {clock} {skew:.1f} ps over {len(members)} pins, {earliest['late']:.1f} at "
              f"{earliest['pin']} to {latest['late']:.1f} at {latest['pin']} (limit {SKEW_MAX_PS:.0f})")
        if skew > SKEW_MAX_PS:
            faults.append(f"skew on {clock} {skew:.1f} ps")

    # PASS-THROUGH WINDOW
    if passthru:
        earliest = min(passthru, key=lambda s: s["early"])
        latest = max(passthru, key=lambda s: s["late"])
        print(f"{mode}: pass-through stages {earliest['early']:.1f} ps early to {latest['late']:.1f} ps late "
              f"(window {PASSTHRU_WINDOW_PS[0]:.0f} to {PASSTHRU_WINDOW_PS[1]:.0f})")
        early_misses = sum(1 for s in passthru if s["early"] < PASSTHRU_WINDOW_PS[0])
        late_misses = sum(1 for s in passthru if s["late"] > PASSTHRU_WINDOW_PS[1])
        if early_misses:
            faults.append(f"{early_misses} pass-through registers arrive before {PASSTHRU_WINDOW_PS[0]:.0f} ps, "
                          f"earliest {earliest['early']:.1f} at {earliest['pin']}")
        if late_misses:
            faults.append(f"{late_misses} pass-through registers arrive after {PASSTHRU_WINDOW_PS[1]:.0f} ps, "
                          f"latest {latest['late']:.1f} at {latest['pin']}")
    # PORT REGISTERS FEEDING THE CQ PAIR
    # The plan's window is nominal, so each arrival is taken back over its derate.
    feeding = [(0.5 * (s["early"] / 0.95 + s["late"] / 1.05), s["pin"]) for s in sinks
               if s["pin"].startswith(CQ_PORT_REGISTERS)]
    if not feeding:
        faults.append(f"no {CQ_PORT_REGISTERS}*] registers among the sinks")
    else:
        low, high = min(feeding), max(feeding)
        print(f"{mode}: slave write data registers {low[0]:.1f} to {high[0]:.1f} ps nominal over {len(feeding)} "
              f"(window {CQ_PORT_WINDOW_PS[0]:.0f} to {CQ_PORT_WINDOW_PS[1]:.0f})")
        outside = [f for f in feeding if not CQ_PORT_WINDOW_PS[0] <= f[0] <= CQ_PORT_WINDOW_PS[1]]
        if outside:
            faults.append(f"{len(outside)} slave write data registers outside {CQ_PORT_WINDOW_PS[0]:.0f} to "
                          f"{CQ_PORT_WINDOW_PS[1]:.0f} ps nominal, from {low[0]:.1f} at {low[1]} to {high[0]:.1f} "
                          f"at {high[1]}")
    return [f"{mode}: {fault}" for fault in faults]


def compare_modes(func, shift):
    """Both modes share one tree, so every sink must be reached in both with the same arrival."""
    faults = []
    by_pin = {s["pin"]: s for s in shift}
    missing = [s["pin"] for s in func if s["pin"] not in by_pin]
    extra = len(shift) - (len(func) - len(missing))
    if missing or extra:
        faults.append(f"{len(missing)} sinks of func have no arrival in shift, and shift has {extra} others")
    gaps = [(max(abs(s["early"] - by_pin[s["pin"]]["early"]), abs(s["late"] - by_pin[s["pin"]]["late"])), s["pin"])
            for s in func if s["pin"] in by_pin]
    gap = max(gaps)[0] if gaps else None
    if gaps:
        print(f"arrivals in shift differ from func by at most {gap:.2f} ps, at {max(gaps)[1]}, over {len(gaps)} sinks")
    return faults, gap


def sram_label(pin):
    instance = pin.rsplit("/", 1)[0]
    return instance.replace(".u_macro", "")


def write_doc(path, figures_dir, layout, sinks, commit, shift_gap):
    srams = sorted((s for s in sinks if s["kind"] == "sram"), key=lambda s: s["pin"])
    passthru = sorted((s for s in sinks if s["kind"] == "passthru"), key=lambda s: s["pin"])
    name_width = max(len(sram_label(s["pin"])) for s in srams + passthru) + 4

    def rule(widths):
        return "  ".join("=" * w for w in widths)

    def row(values, widths):
        return "  ".join(str(v).ljust(w) for v, w in zip(values, widths)).rstrip()

    paragraphs = [
        "The tables give the arrival of the rising edge of ``clk`` at every SRAM clock pin and every pass-through "
        "stage register, at SS, 0.63 V and 100 C. Early arrivals carry the constraints' 0.95 derate and late ones "
        f"the 1.05 derate. Every sink must be reached by {INSERTION_MAX_PS:.0f} ps late, and the pass-through "
        f"stages must lie between {PASSTHRU_WINDOW_PS[0]:.0f} ps early and {PASSTHRU_WINDOW_PS[1]:.0f} ps late.",
        f"The figures come from ``{layout['database']}``, with parasitics {layout['parasitics']}. "
        f"The check ran on the checkout at commit {commit}. "
        + ("" if layout["parasitics"].startswith("extracted")
           else "That database is not routed yet, so the wire delays of the clock tree are estimates. ")
        + "The SRAM clock pins load the tree with the pin capacitance of the macros' typical-only Liberty, so "
        "their arrivals are estimates.",
    ]
    if shift_gap is not None:
        paragraphs.append("The figures are taken in ``func``. Timed again in ``shift``, in a session of its own, every "
                          f"sink arrives within {shift_gap:.2f} ps of its time in ``func``, so the tables hold for "
                          "both modes.")
    lines = [f".. generated by scripts/layout_targets.py from {figures_dir}/sinks.tsv", "",
             "Clock arrival", "=============", ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 100, break_on_hyphens=False) + [""]
    lines += [
        "Summary",
        "-------",
        "",
    ]
    widths = [28, 6, 11, 10, 24]
    lines += [rule(widths), row(["Sinks", "Pins", "Early, ps", "Late, ps", "Result"], widths), rule(widths)]
    groups = [("SRAM clock pins (estimate)", srams, (None, INSERTION_MAX_PS))]
    for key, label in PASSTHRU_STAGES:
        groups.append((label[0].upper() + label[1:], [s for s in passthru if f".{key}[" in s["pin"]],
                       PASSTHRU_WINDOW_PS))
    for label, members, (low, high) in groups:
        if members:
            early = sum(1 for s in members if low is not None and s["early"] < low)
            late = sum(1 for s in members if s["late"] > high)
            misses = [f"{early} under {low:.0f} ps" if early else "", f"{late} over {high:.0f} ps" if late else ""]
            result = ", ".join(m for m in misses if m) or "met"
            lines.append(row([label, len(members), f"{min(s['early'] for s in members):.1f}",
                              f"{max(s['late'] for s in members):.1f}", result], widths))
    lines += [rule(widths), ""]

    lines += ["SRAM clock pins", "---------------", "",
              "All figures in this table are estimates.", ""]
    widths = [name_width, 11, 10]
    lines += [rule(widths), row(["Macro", "Early, ps", "Late, ps"], widths), rule(widths)]
    for sink in srams:
        lines.append(row([f"``{sram_label(sink['pin'])}``", f"{sink['early']:.1f}", f"{sink['late']:.1f}"], widths))
    lines += [rule(widths), ""]

    lines += ["Pass-through stages", "-------------------", ""]
    lines += [rule(widths), row(["Register", "Early, ps", "Late, ps"], widths), rule(widths)]
    for sink in passthru:
        register = sink["pin"].rsplit("/", 1)[0].replace("$_DFF_P_", "")
        lines.append(row([f"``{register}``", f"{sink['early']:.1f}", f"{sink['late']:.1f}"], widths))
    lines += [rule(widths), ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of sinks.tsv, cells.tsv and layout.tsv")
    parser.add_argument("--shift-figures", help="folder of sinks.tsv of the same database timed in shift mode")
    parser.add_argument("--doc", help="clock arrival table to write")
    args = parser.parse_args()
    folder = Path(args.figures)

    try:
        layout = {}
        for line in (folder / "layout.tsv").read_text().splitlines():
            key, _, value = line.partition("\t")
            layout[key] = value
        for key in ("database", "parasitics", "core_area_um2"):
            if not layout.get(key):
                raise ReadError(f"{folder / 'layout.tsv'} has no {key}")
        core_area = float(layout["core_area_um2"])

        sinks = read_sinks(folder)
        shift_sinks = read_sinks(Path(args.shift_figures)) if args.shift_figures else None
        cells = read_table(folder / "cells.tsv", ["instance", "master", "type", "area_um2"])
        for cell in cells:
            cell["area"] = number(cell, "area_um2", "cells.tsv")
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL cannot read the layout figures: {error}")
        return 2

    faults = []
    print(f"database {layout['database']}, parasitics {layout['parasitics']}")

    srams = [s for s in sinks if s["kind"] == "sram"]
    passthru = [s for s in sinks if s["kind"] == "passthru"]
    shift_gap = None
    faults += clock_targets(sinks, "func")
    if shift_sinks is not None:
        faults += clock_targets(shift_sinks, "shift")
        mode_faults, shift_gap = compare_modes(sinks, shift_sinks)
        faults += mode_faults

    # CELLS
    # Taps, fill and decaps are not counted as cells, in the sign-off's own sense of cell area.
    standard = [c for c in cells if c["type"] not in PHYSICAL_TYPES and c["type"] != "BLOCK"
                and not PHYSICAL_NAMES.match(c["master"])]
    macros = [c for c in cells if c["type"] == "BLOCK"]
    cell_area = sum(c["area"] for c in standard)
    macro_area = sum(c["area"] for c in macros)
    if not standard or cell_area <= 0 or core_area <= 0:
        faults.append("no standard cells or no core area in the layout figures")
    else:
        # The router names the buffers of its hold repair holdN. Delay cells of the kit count wherever they stand.
        holds = [c for c in standard if HOLD_BUFFER.match(c["instance"]) or HOLD_CELL.match(c["master"])]
        hold_area = sum(c["area"] for c in holds)
        hold_pct = 100 * hold_area / cell_area
        print(f"hold buffers {len(holds)}, {hold_area:.1f} um2, {hold_pct:.2f}% of {cell_area:.1f} um2 cell area "
              f"(limit {HOLD_AREA_MAX_PCT:.0f}%)")
        if hold_pct >= HOLD_AREA_MAX_PCT:
            faults.append(f"hold buffers take {hold_pct:.2f}% of cell area")

        thresholds = {}
        for cell in standard:
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell["master"])
            if not match:
                faults.append(f"no threshold flavour in {cell['master']} of {cell['instance']}")
                break
            thresholds.setdefault(match.group(1), []).append(cell)
        slvt = thresholds.get("SL", [])
        slvt_pct = 100 * len(slvt) / len(standard)
        slvt_area_pct = 100 * sum(c["area"] for c in slvt) / cell_area
        print(f"SLVT cells {len(slvt)} of {len(standard)}, {slvt_pct:.2f}% of cells and {slvt_area_pct:.2f}% of "
              f"cell area (limit {SLVT_MAX_PCT:.0f}% of cells)")
        if slvt_pct > SLVT_MAX_PCT:
            faults.append(f"SLVT cells are {slvt_pct:.2f}% of cells")

        utilization = 100 * (cell_area + macro_area) / core_area
        print(f"utilization {utilization:.2f}% (cells and macros over the core, without taps or fill), "
              f"macros {100 * macro_area / core_area:.2f}% of the {core_area:.1f} um2 core, "
              f"{len(macros)} macros of {macro_area:.1f} um2")

    if args.doc:
        if srams and passthru:
            commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
            # The build reads the working tree, so changes that were not committed are named with the commit.
            changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "constraints", "flow", "tools",
                                      "Makefile", "design.json"], capture_output=True, text=True).stdout.split("\n")
            changed = sorted({line[3:].split("/")[0] for line in changed if line.strip()})
            if commit and changed:
                names = ", ".join(changed[:-1]) + " and " + changed[-1] if len(changed) > 1 else changed[0]
                commit += f", with changes not yet committed in {names}"
            if not commit:
                faults.append("no commit to name in the clock arrival table")
            else:
                write_doc(args.doc, folder, layout, sinks, commit, shift_gap)
                print(f"wrote {args.doc}")
        else:
            faults.append(f"{args.doc} not written, for want of SRAM or pass-through sinks")

    for fault in faults:
        print(f"FAIL {fault}")
    print("layout target check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
