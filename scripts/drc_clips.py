#!/usr/bin/env python3
"""The kit's DRC deck on chosen windows of a release's GDS and of its ECO's GDS, cut the same way.

A marker that lies inside a window of the ECO and not, with the same rule and place, inside the same
window of the release fails. Markers present in both (rules that stock blocks break, or anything the
release already had) are counted and printed, not judged. Each window is cut with a halo around it, so
that the cut edges' own markers fall outside the window and are not read.
"""
import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def die_area(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    return db.DBox(*[float(v) / units for v in corners.groups()])


def cut(gds, box, out, extra_shapes):
    """Writes the shapes of gds inside box, flattened, as the only cell of out; adds extra_shapes."""
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds}: {len(tops)} top cells")
    clip = layout.clip(tops[0].cell_index(), box.to_itype(layout.dbu))
    cell = layout.cell(clip)
    cell.flatten(True)
    for (layer, datatype), shape in extra_shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(shape)
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    if shapes == 0:
        raise ValueError(f"{gds}: nothing inside {box}")
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(str(out), options)
    return shapes


def changed_layers(base_gds, eco_gds, window):
    """The layers whose shapes inside window differ between the two cuts, as LAYER/DATATYPE."""
    base, eco = db.Layout(), db.Layout()
    base.read(str(base_gds))
    eco.read(str(eco_gds))
    area = db.Region(window.to_itype(base.dbu))
    changed = []
    infos = {str(base.get_info(i)) for i in base.layer_indexes()} | {str(eco.get_info(i)) for i in eco.layer_indexes()}
    for info in sorted(infos, key=lambda text: tuple(int(v) for v in text.split("/"))):
        regions = []
        for layout in (base, eco):
            index = layout.find_layer(db.LayerInfo.from_string(info))
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region())
        if not ((regions[0] ^ regions[1]) & area).is_empty():
            changed.append(info)
    return changed


def markers(report, window):
    """(rule, box) of every marker in a report database whose box lies inside window, in nm."""
    root = ET.parse(report).getroot()
    found = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        points = [(float(x), float(y)) for text in values for x, y in NUMBER_PAIR.findall(text)]
        if not rule or not points:
            raise ValueError(f"{report}: a marker with no rule or place")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        if window.contains(box.center()):
            found.append((rule, tuple(round(v * 1000) for v in (box.left, box.bottom, box.right, box.top))))
    return found


def run_deck(klayout, deck, gds, report, log):
    # The deck reads a relative report path from the input's folder: give both absolute.
    with open(log, "w") as handle:
        result = subprocess.run([klayout, "-b", "-r", str(deck), "-rd", f"in_gds={Path(gds).resolve()}",
                                 "-rd", f"report_file={Path(report).resolve()}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(report).is_file() or "ERROR:" in Path(log).read_text():
        raise RuntimeError(f"the deck failed on {gds} (exit {result.returncode}), see {log}")


def read_shapes(path):
    """Shapes to add to the ECO's cut, a line each: LAYER/DATATYPE X1 Y1 X2 Y2 (um)."""
    shapes = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 5 or "/" not in words[0]:
            raise ValueError(f"{path}: cannot read '{line}'")
        layer, datatype = (int(v) for v in words[0].split("/"))
        shapes.append(((layer, datatype), db.DBox(*[float(v) for v in words[1:]])))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the release's GDS")
    parser.add_argument("--eco", required=True, help="the ECO's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the die, for its outline")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--grid", nargs=2, type=int, default=[34, 17], help="columns and rows of the window grid")
    parser.add_argument("--window", action="append", required=True, metavar="COLUMN,ROW")
    parser.add_argument("--halo", type=float, default=2.0, help="um cut around each window and not read")
    parser.add_argument("--add-shapes", help="shapes added to the ECO's cut (a bad input, for the self-test)")
    parser.add_argument("--work", required=True, help="folder for the cuts and reports")
    args = parser.parse_args()

    extra = read_shapes(args.add_shapes) if args.add_shapes else []
    die = die_area(args.def_file)
    width, height = die.width() / args.grid[0], die.height() / args.grid[1]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    for spec in args.window:
        column, row = (int(v) for v in spec.split(","))
        window = db.DBox(die.left + column * width, die.bottom + row * height,
                         die.left + (column + 1) * width, die.bottom + (row + 1) * height)
        cut_box = window.enlarged(args.halo, args.halo) & die
        name = f"window_{column}_{row}"
        found = {}
        for side, gds in (("base", args.base), ("eco", args.eco)):
            clip = work / f"{name}_{side}.gds"
            shapes = cut(gds, cut_box, clip, extra if side == "eco" else [])
            report = work / f"{name}_{side}.lyrdb"
            report.unlink(missing_ok=True)
            run_deck(args.klayout, args.deck, clip, report, work / f"{name}_{side}.log")
            found[side] = markers(report, window)
            print(f"{name} {side}: {shapes} shapes cut, {len(found[side])} markers inside the window")
        layers = changed_layers(work / f"{name}_base.gds", work / f"{name}_eco.gds", window)
        print(f"{name}: layers whose shapes differ inside the window: {' '.join(layers) if layers else 'none'}")
        if not found["base"]:
            print(f"FAIL {name}: no marker inside the release's window, where stock rules always leave some; "
                  f"the deck's report is not trusted")
            failed += 1
            continue
        new = sorted(set(found["eco"]) - set(found["base"]))
        gone = len(set(found["base"]) - set(found["eco"]))
        print(f"{name} ({window.left:.1f}, {window.bottom:.1f}) to ({window.right:.1f}, {window.top:.1f}) um: "
              f"{len(new)} new markers, {gone} gone, {len(set(found['base']) & set(found['eco']))} in both")
        for rule, box in new:
            print(f"  new {rule} at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) to "
                  f"({box[2] / 1000:.3f}, {box[3] / 1000:.3f}) um")
        failed += 1 if new else 0
    print(f"DRC CLIPS: {'FAIL' if failed else 'PASS'} {len(args.window) - failed} of {len(args.window)} windows "
          f"with no marker that the release lacks")
    return 1 if failed else 0


sys.exit(main())
