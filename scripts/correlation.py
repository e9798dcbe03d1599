#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

CORNERS = [("SS", "slow"), ("FF", "fast")]
CHECKS = [("setup", "max"), ("hold", "min")]
ROUTER_COLUMNS = ["check", "corner", "endpoint", "kind", "slack_ps", "startpoint"]


class ReadError(Exception):
    pass


def is_port(name):
    return "/" not in name


def port_clock(name):
    return "pclk" if name.startswith("apb_") or name == "presetn" else "clk"


# SIGN-OFF FACTS
def read_signoff(path):
    """Worst slack and its startpoint for each (side, endpoint), and the port budgets' reference registers."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    slacks = {}
    references = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ReadError(f"{path} line {number}: cannot read '{line[:80]}'")
            slack = to_ps(fields[4], 1000.0, path, number)
            key = (fields[1], fields[5])
            if key not in slacks or slack < slacks[key][0]:
                slacks[key] = (slack, fields[6])
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise ReadError(f"{path} line {number}: cannot read '{line[:80]}'")
            references[fields[1]] = (fields[2], to_ps(fields[3], 1000.0, path, number))
    if not slacks:
        raise ReadError(f"{path} holds no slack facts")
    return slacks, references


# ROUTER SLACKS
def read_router(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    slacks = {}
    references = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ROUTER_COLUMNS:
            raise ReadError(f"{path} does not start with the columns {' '.join(ROUTER_COLUMNS)}")
        for fields in reader:
            if len(fields) != len(ROUTER_COLUMNS):
                raise ReadError(f"{path} line {reader.line_num}: cannot read '{' '.join(fields)[:80]}'")
            check, corner, endpoint, kind, slack, start = fields
            if check == "reference":
                references[kind] = endpoint
                continue
            if check not in ("setup", "hold") or corner not in ("slow", "fast"):
                raise ReadError(f"{path} line {reader.line_num}: unknown check or corner '{check} {corner}'")
            slacks[(check, corner, endpoint)] = (to_ps(slack, 1.0, path, reader.line_num), kind, start)
    if not slacks:
        raise ReadError(f"{path} holds no slacks")
    return slacks, references


def to_ps(text, scale, path, number):
    try:
        value = float(text) * scale
    except ValueError:
        raise ReadError(f"{path} line {number}: cannot read the figure '{text}'")
    if not math.isfinite(value):
        raise ReadError(f"{path} line {number}: the figure '{text}' is not finite")
    return value


# JOIN
def join(mode, corner, router_corner, check, side, signoff, router, count):
    worst = sorted(((slack, endpoint, start) for (s, endpoint), (slack, start) in signoff[0].items() if s == side))
    worst = worst[:count]
    if len(worst) < count:
        raise ReadError(f"{mode} {corner} {check}: the sign-off lists {len(worst)} endpoints, {count} wanted")
    missing = [endpoint for _, endpoint, _ in worst if (check, router_corner, endpoint) not in router[0]]
    if missing:
        shown = ", ".join(missing[:10])
        raise ReadError(f"{mode} {corner} {check}: {len(missing)} of the worst {count} endpoints are missing from "
                        f"the router's slacks, first {shown}")
    rows = []
    for slack, endpoint, start in worst:
        router_slack, kind, router_start = router[0][(check, router_corner, endpoint)]
        port = kind == "port" or is_port(start)
        rows.append({"endpoint": endpoint, "kind": kind, "signoff": slack, "router": router_slack,
                     "difference": router_slack - slack, "start": start, "router_start": router_start,
                     "port": port, "note": note(port, endpoint, start, router_start, corner, signoff, router)})
    return rows


def note(port, endpoint, start, router_start, corner, signoff, router):
    if port:
        clock = port_clock(endpoint if is_port(endpoint) else start)
        ours = router[1].get(clock)
        theirs = signoff[1].get(clock, ("",))[0]
        if ours and theirs and ours != theirs:
            return f"port budget, {clock} reference differs"
        return "port budget"
    if start != router_start:
        return "other worst path"
    return ""


def statistics(rows, tolerance):
    differences = [row["difference"] for row in rows]
    internal = [row["difference"] for row in rows if not row["port"]]
    return {
        "count": len(rows),
        "ports": len(rows) - len(internal),
        "mean": sum(differences) / len(differences),
        "max_abs": max(abs(d) for d in differences),
        "within": sum(abs(d) <= tolerance for d in differences),
        "internal_within": sum(abs(d) <= tolerance for d in internal),
        "internal": len(internal),
    }


# REPORT
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


def main():
    parser = argparse.ArgumentParser(description="Set the router's endpoint slacks beside the sign-off's.")
    parser.add_argument("--signoff", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--router", nargs=2, action="append", required=True, metavar=("MODE", "TSV"),
                        help="the router's endpoint slacks of one mode")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints compared in each table")
    parser.add_argument("--show", type=int, default=20, help="endpoints printed in each table")
    parser.add_argument("--largest", type=int, default=10, help="largest differences named")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps counted as agreement")
    parser.add_argument("--out", required=True, help="folder for the RST and the full TSV tables")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tables = []
    references = []
    try:
        for mode, path in args.router:
            router = read_router(path)
            for corner, router_corner in CORNERS:
                signoff = read_signoff(Path(args.signoff) / mode / corner / "sta.tsv")
                for clock in sorted(set(signoff[1]) | set(router[1])):
                    references.append((mode, corner, clock, signoff[1].get(clock), router[1].get(clock)))
                for check, side in CHECKS:
                    rows = join(mode, corner, router_corner, check, side, signoff, router, args.count)
                    tables.append((mode, corner, check, rows))
    except ReadError as error:
        print(f"correlation: FAIL {error}")
        sys.exit(1)

    # FULL TABLES
    for mode, corner, check, rows in tables:
        with open(out / f"{mode}_{corner}_{check}.tsv", "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["endpoint", "kind", "signoff_ps", "router_ps", "difference_ps", "signoff_startpoint",
                             "router_startpoint", "note"])
            for row in rows:
                writer.writerow([row["endpoint"], row["kind"], f"{row['signoff']:.4f}", f"{row['router']:.4f}",
                                 f"{row['difference']:.4f}", row["start"], row["router_start"], row["note"]])

    # RECORD
    parts = []
    summary = []
    for mode, corner, check, rows in tables:
        figures = statistics(rows, args.tolerance)
        summary.append([mode, corner, check, figures["count"], figures["ports"], f"{figures['mean']:+.2f}",
                        f"{figures['max_abs']:.2f}", figures["within"],
                        f"{figures['internal_within']} of {figures['internal']}"])
    parts.append(list_table(
        f"Router against sign-off, worst {args.count} endpoints of each table (difference is router less sign-off)",
        ["Mode", "Corner", "Check", "Endpoints", "Port paths", "Mean difference (ps)", "Largest difference (ps)",
         f"Within {args.tolerance:g} ps", f"Internal paths within {args.tolerance:g} ps"], summary))

    reference_rows = []
    for mode, corner, clock, theirs, ours in references:
        reference_rows.append([mode, corner, clock,
                               f"{literal(theirs[0])} at {theirs[1]:.1f} ps" if theirs else "not given",
                               literal(ours) if ours else "not given"])
    parts.append(list_table("Reference registers of the port budgets",
                            ["Mode", "Corner", "Clock", "Sign-off", "Router (both corners)"], reference_rows))

    # The port paths are ranked apart, so that the reference registers' offset does not hide the other paths.
    for label, ports in (("port paths", True), ("internal paths", False)):
        ranked = sorted(((abs(row["difference"]), mode, corner, check, row) for mode, corner, check, rows in tables
                         for row in rows if row["port"] == ports), key=lambda item: -item[0])
        parts.append(list_table(
            f"Largest differences, {label}", ["Mode, corner, check", "Endpoint", "Sign-off (ps)", "Router (ps)",
                                              "Difference (ps)", "Sign-off startpoint", "Note"],
            [[f"{mode}, {corner}, {check}", literal(row["endpoint"]), f"{row['signoff']:.1f}",
              f"{row['router']:.1f}", f"{row['difference']:+.1f}", literal(row["start"]),
              row["note"] or "not read from the data"]
             for _, mode, corner, check, row in ranked[:args.largest]]))

    for mode, corner, check, rows in tables:
        parts.append(list_table(
            f"{mode}, {corner}, {check}: worst {args.show} of {args.count}",
            ["Endpoint", "Sign-off (ps)", "Router (ps)", "Difference (ps)", "Note"],
            [[literal(row["endpoint"]), f"{row['signoff']:.1f}", f"{row['router']:.1f}",
              f"{row['difference']:+.1f}", row["note"]] for row in rows[:args.show]]))

    text = "\n".join(parts)
    (out / "correlation.rst").write_text(text)
    print(text)


main()
