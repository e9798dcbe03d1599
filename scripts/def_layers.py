#!/usr/bin/env python3
"""Compares the wiring of two DEFs layer by layer: which nets changed, and on which metal and via masks.

The masks that a configuration's [frozen] layers list names must be unchanged, and every wiring mask of the
technology LEF that is unchanged must be named there, so that the list holds every layer the change kept."""
import argparse
import re
import sys
import tomllib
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


def read_masks(path):
    """Routing and cut layers of a technology LEF, in their order."""
    masks = []
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "TYPE":
                if words[1] in ("ROUTING", "CUT"):
                    masks.append(layer)
                layer = None
    if not masks:
        raise SystemExit(f"def_layers: {path} has no routing or cut layer")
    return masks


def read_kept(path):
    """The [frozen] layers list of a sign-off configuration."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    try:
        return list(config["frozen"]["layers"])
    except KeyError:
        raise SystemExit(f"def_layers: {path} has no [frozen] layers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the wiring masks")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [frozen] layers are checked")
    args = parser.parse_args()
    masks = read_masks(args.tech_lef)
    kept = read_kept(args.config)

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
    unknown = [mask for mask in list(by_mask) + kept if mask not in masks]
    changed_kept = [mask for mask in kept if mask in by_mask]
    unnamed = [mask for mask in masks if mask not in by_mask and mask not in kept]
    for mask in sorted(set(unknown)):
        print(f"FAIL mask {mask} is not a routing or cut layer of the technology LEF")
    for mask in changed_kept:
        print(f"FAIL mask {mask} is named as kept but changed on " + ", ".join(sorted(by_mask[mask])[:10]))
    for mask in unnamed:
        print(f"FAIL mask {mask} is unchanged but not named as kept")
    if unknown or changed_kept or unnamed:
        sys.exit(1)
    print("masks unchanged, all named as kept: " + " ".join(mask for mask in masks if mask in kept))


if __name__ == "__main__":
    main()
