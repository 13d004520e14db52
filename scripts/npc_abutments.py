#!/usr/bin/env python3
"""Abutting cell pairs that break a spacing rule"""

import argparse
import collections
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit("npc_abutments: " + message)


def progress(message):
    print("npc_abutments: " + message, file=sys.stderr, flush=True)


def main():
    parser = argparse.ArgumentParser(
        description="List the masters of a layout that break a spacing rule when they abut in a row, "
                    "and fail where such cells abut")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose masters are paired")
    parser.add_argument("--lef", required=True, help="LEF of the standard cells, for their widths")
    parser.add_argument("--gds", required=True, help="layout of the standard cells")
    parser.add_argument("--layer", default="95/20", help="layer as number/datatype")
    parser.add_argument("--space", type=float, default=0.27, help="smallest allowed space in um")
    args = parser.parse_args()

    # Read the cell widths and the masters that the layout places
    widths = {}
    text = open(args.lef).read()
    for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY", match.group(2))
        if size:
            widths[match.group(1)] = float(size.group(1))
    used = collections.Counter()
    rows = collections.defaultdict(list)
    with open(args.def_file) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if not match:
                    continue
                name, master = match.groups()
                used[master] += 1
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if master in widths and not place:
                    fail("component %s has no placement on its line in %s" % (name, args.def_file))
                if place and master in widths:
                    rows[int(place.group(2))].append((int(place.group(1)), master, place.group(3), name))
    if not used:
        fail("no components in " + args.def_file)

    # Take each master's shapes on the layer, as placed and mirrored about its vertical axis
    layout = db.Layout()
    layout.read(args.gds)
    number, datatype = [int(part) for part in args.layer.split("/")]
    layer = layout.find_layer(number, datatype)
    if layer is None:
        fail("layer %s is not in %s" % (args.layer, args.gds))
    variants = {}
    outside = sorted(master for master in used if master not in widths or not layout.has_cell(master))
    for master in sorted(set(used) - set(outside)):
        shapes = db.Region(layout.cell(master).begin_shapes_rec(layer)).merged()
        if shapes.is_empty():
            continue
        width = round(widths[master] / layout.dbu)
        variants[master, "N"] = (shapes, width)
        variants[master, "FN"] = (shapes.transformed(db.Trans(db.Trans.M90, db.Vector(width, 0))), width)
    progress("%d masters placed, %d with shapes on %s, not in the cell library: %s"
             % (len(used), len(variants) // 2, args.layer, " ".join(outside) or "none"))

    # Abut every pair in a row and keep the markers that lie across the shared edge. The window
    # is cut 0.3 um either side of it, and markers on the cut are dropped.
    space = round(args.space / layout.dbu)
    reach = space + round(0.03 / layout.dbu)
    found = []
    for (left, left_orient), (left_shapes, left_width) in variants.items():
        window = db.Region(db.Box(left_width - reach, -10 ** 6, left_width + reach, 10 ** 6))
        for (right, right_orient), (right_shapes, _) in variants.items():
            joined = (left_shapes + right_shapes.moved(left_width, 0)).merged() & window
            markers = [pair.bbox() for pair in joined.space_check(space).each()]
            markers = [box for box in markers
                       if box.left > left_width - reach and box.right < left_width + reach]
            if markers:
                found.append((left, left_orient, right, right_orient, len(markers)))

    # Find the pairs among the cells that abut in the layout. A cell in an FS row is mirrored
    # about the row's axis, which keeps its sides, so S is taken as FN and FS as N.
    units = round(1 / layout.dbu)
    bad = {(left, left_orient, right, right_orient) for left, left_orient, right, right_orient, _ in found}
    side = {"N": "N", "FS": "N", "FN": "FN", "S": "FN"}
    placed = []
    for y, cells in rows.items():
        cells.sort()
        for (x, master, orient, name), (next_x, next_master, next_orient, next_name) in zip(cells, cells[1:]):
            if next_x != x + round(widths[master] * units):
                continue
            if (master, side.get(orient), next_master, side.get(next_orient)) in bad:
                placed.append("%s %s %s | %s %s %s at (%.2f, %.2f)" % (
                    name, master, orient, next_name, next_master, next_orient, next_x / units, y / units))

    # Print the pairs and how often each master takes part
    print("left | right, in a row of orientation N (FS rows mirror both cells alike)")
    for left, left_orient, right, right_orient, count in found:
        print("  %s %s | %s %s: %d marker(s)" % (left, left_orient, right, right_orient, count))
    share = collections.Counter()
    for left, _, right, _, _ in found:
        for master in {left, right}:
            share[master] += 1
    print("pairs by master, with the cells placed of it:")
    for master, count in share.most_common():
        print("  %4d  %s (%d placed)" % (count, master, used[master]))
    print("abutting cells of these pairs in the layout: %d" % len(placed))
    for line in placed:
        print("  " + line)
    progress("%d of %d ordered pairs break the %.2f um space" % (len(found), len(variants) ** 2, args.space))
    if placed:
        fail("%d abutting cell pairs break the %.2f um space" % (len(placed), args.space))


if __name__ == "__main__":
    main()
