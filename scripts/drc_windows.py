#!/usr/bin/env python3
"""Which of a change's nets the sign-off's DRC windows reached, over one or more draws."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def window_box(path, die, columns, rows):
    """The window of a clip. Every shape that touches it is kept whole, so the layer with the smallest extent
    (a via layer) lies closest to it, and its centre names the cell of the window grid."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    smallest = None
    for index in layout.layer_indexes():
        extent = db.DBox()
        for shape in top.shapes(index).each():
            extent += shape.dbbox()
        if not extent.empty() and (smallest is None or extent.area() < smallest.area()):
            smallest = extent
    if smallest is None:
        raise ValueError(f"{path}: no window can be read")
    width = die.width() / columns
    height = die.height() / rows
    column = min(int((smallest.center().x - die.left) / width), columns - 1)
    row = min(int((smallest.center().y - die.bottom) / height), rows - 1)
    return db.DBox(die.left + column * width, die.bottom + row * height,
                   die.left + (column + 1) * width, die.bottom + (row + 1) * height)


def net_boxes(def_path, names):
    """The wire segments and via points of the named nets, as boxes in um."""
    text = Path(def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    boxes = {}
    for statement in text[start:end].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in names:
            continue
        name = words[1].replace("\\", "")
        found = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            x = y = None
            points = []
            for match in POINT.finditer(part):
                x = match.group(1) if match.group(1) != "*" else x
                y = match.group(2) if match.group(2) != "*" else y
                points.append((float(x) / units, float(y) / units))
            if points:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                found.append(db.DBox(min(xs), min(ys), max(xs), max(ys)))
        boxes[name] = found
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file of the rerouted nets, one a line")
    parser.add_argument("--grid", nargs=2, type=int, default=[34, 17], help="columns and rows of the window grid")
    parser.add_argument("--draw", nargs="+", required=True, metavar="SEED=FOLDER",
                        help="a draw's seed and the sign-off folder that holds its drc/window*.gds")
    args = parser.parse_args()

    names = set(line.split()[-1] for line in Path(args.nets).read_text().splitlines() if line.strip()
                and not line.startswith("#"))
    boxes = net_boxes(args.def_file, names)
    text = Path(args.def_file).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = [float(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                                    text, re.M).groups()]
    die = db.DBox(*corners)
    missing = sorted(names - set(boxes))
    if missing:
        print(f"FAIL nets not in {args.def_file}: {', '.join(missing)}")
        return 1

    reached = {name: [] for name in names}
    drawn = set()
    for draw in args.draw:
        seed, folder = draw.split("=", 1)
        windows = sorted(Path(folder, "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        if not windows:
            print(f"FAIL draw {seed}: no windows in {folder}/drc")
            return 1
        touched = 0
        for path in windows:
            box = window_box(path, die, *args.grid)
            drawn.add((round((box.left - die.left) / (die.width() / args.grid[0])),
                       round((box.bottom - die.bottom) / (die.height() / args.grid[1]))))
            hit = [name for name in names if any(box.overlaps(part) or box.contains(part.center())
                                                  for part in boxes[name])]
            if hit:
                touched += 1
                print(f"draw {seed} {path.stem} ({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, "
                      f"{box.top:.1f}) um: {len(hit)} nets")
            for name in hit:
                reached[name].append(f"{seed}/{path.stem}")
        print(f"draw {seed}: {len(windows)} windows, {touched} on the change's nets")

    for name in sorted(names):
        print(f"net {name}: " + (", ".join(reached[name]) if reached[name] else "not reached"))

    # WINDOWS ON THE NETS
    # The cells of the window grid that the change's wiring touches, and how many of them any draw checked.
    columns, rows = args.grid
    width, height = die.width() / columns, die.height() / rows
    on_nets = set()
    for parts in boxes.values():
        for part in parts:
            for column in range(max(0, int((part.left - die.left) / width)),
                                min(columns, int((part.right - die.left) / width) + 1)):
                for row in range(max(0, int((part.bottom - die.bottom) / height)),
                                 min(rows, int((part.top - die.bottom) / height) + 1)):
                    on_nets.add((column, row))
    print(f"windows on the change's nets: {len(on_nets)}, drawn: {len(on_nets & drawn)}, "
          f"not drawn: {len(on_nets - drawn)}")
    for column, row in sorted(on_nets - drawn):
        print(f"window not drawn: ({die.left + column * width:.1f}, {die.bottom + row * height:.1f}) to "
              f"({die.left + (column + 1) * width:.1f}, {die.bottom + (row + 1) * height:.1f}) um")
    left = sorted(name for name in names if not reached[name])
    print(f"DRC WINDOWS: {len(names) - len(left)} of {len(names)} nets reached" +
          (f", not reached: {', '.join(left)}" if left else ""))
    return 0


sys.exit(main())
