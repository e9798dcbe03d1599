#!/usr/bin/env python3
"""Compares the signal wiring of two DEFs layer by layer: which nets changed, and on which metal and via masks."""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA_CUT = re.compile(r"VIA(\d)(\d)")


def read_wiring(path):
    """Net name to a set of (mask, shape) items, from the NETS section; special nets are kept apart."""
    nets = {}
    special = defaultdict(set)
    section = None
    name = None
    statement = []

    def finish():
        if name is None:
            return
        shapes = set()
        text = " ".join(statement)
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
            part = re.split(r"\+ (?!ROUTED|FIXED|COVER)|;", part)[0]
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = []
            x = y = None
            for match in POINT.finditer(part):
                x = match.group(1) if match.group(1) != "*" else x
                y = match.group(2) if match.group(2) != "*" else y
                points.append((x, y))
            tail = POINT.sub(" ", part).split()[1:]
            vias = [word for word in tail if word.startswith("VIA") or re.match(r"[A-Za-z_]\w*$", word)]
            vias = [word for word in vias if word not in ("MASK", "RECT", "VIRTUAL", "TAPER", "STYLE", "SHAPE")]
            if len(points) >= 2:
                shapes.add((layer, tuple(points)))
            if vias:
                cut = VIA_CUT.match(vias[-1])
                mask = f"V{cut.group(1)}" if cut else f"via {vias[-1]}"
                shapes.add((mask, (layer, points[-1] if points else None, vias[-1])))
                if cut:
                    place = points[-1] if points else None
                    shapes.add((f"M{cut.group(1)}", ("via bottom", place, vias[-1])))
                    shapes.add((f"M{cut.group(2)}", ("via top", place, vias[-1])))
            elif "RECT" in part:
                shapes.add((layer, ("rect", part)))
        if section == "SPECIALNETS":
            special[name] |= shapes
        else:
            nets[name] = shapes

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = stripped.split()[0]
                continue
            if stripped in ("END NETS", "END SPECIALNETS"):
                finish()
                name = None
                statement = []
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                finish()
                name = stripped.split()[1]
                statement = [stripped]
            else:
                statement.append(stripped)
    return nets, special


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--kept", nargs="*", default=[], help="masks that must not change, such as M6 V6")
    args = parser.parse_args()

    start_nets, start_special = read_wiring(args.start)
    final_nets, final_special = read_wiring(args.final)
    by_mask = defaultdict(set)
    changed = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, set())
        after = final_nets.get(name, set())
        if before == after:
            continue
        changed.append(name)
        for mask, _ in before ^ after:
            by_mask[mask].add(name)
    for name in sorted(set(start_special) | set(final_special)):
        if start_special.get(name, set()) != final_special.get(name, set()):
            for mask, _ in start_special.get(name, set()) ^ final_special.get(name, set()):
                by_mask[mask].add(f"{name} (special)")

    print(f"nets with other wiring: {len(changed)}")
    for name in changed:
        print(f"net {name}")
    for mask in sorted(by_mask, key=lambda m: (m[0], int(re.sub(r'\D', '', m) or 0))):
        print(f"mask {mask}: {len(by_mask[mask])} nets changed")
    failed = [mask for mask in args.kept if mask in by_mask]
    for mask in failed:
        print(f"FAIL mask {mask} changed on " + ", ".join(sorted(by_mask[mask])[:10]))
    if failed:
        sys.exit(1)
    print("masks kept: " + (" ".join(args.kept) if args.kept else "none asked"))


if __name__ == "__main__":
    main()
