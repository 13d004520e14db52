#!/usr/bin/env python3
"""DRC marker reader"""

import argparse
import collections
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    sys.exit("drc_markers: " + message)


def progress(message):
    print("drc_markers: " + message, file=sys.stderr, flush=True)


# Read cell sizes, marker values and placed outlines
def parse_lef(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("no MACRO with a SIZE in " + ", ".join(paths))
    return sizes


def parse_def(path, sizes):
    components = []
    units = None
    inside = False
    statement = ""
    with open(path) as file:
        for line in file:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not inside:
                inside = re.match(r"COMPONENTS \d+ ;", line) is not None
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+)(.*);", statement, re.S)
            if not match:
                fail("unparsed component in %s: %s" % (path, statement.strip()))
            name, master, rest = match.groups()
            statement = ""
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if not place:
                continue
            if master not in sizes:
                fail("master %s of %s is in no LEF given" % (master, name))
            width, height = sizes[master]
            orient = place.group(4)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(place.group(2)) / units
            y = int(place.group(3)) / units
            components.append({"name": name.replace("\\", ""), "master": master, "orient": orient,
                               "box": (x, y, x + width, y + height)})
    if units is None or not inside:
        fail("no UNITS or COMPONENTS section in " + path)
    return components


def parse_markers(path, category):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        fail("no items section in " + path)
    declared = {name.text.strip("'\"") for name in root.iter("name") if name.text}
    if category and category not in declared:
        fail("the rule %s is not declared in %s" % (category, path))
    markers = []
    for item in items.findall("item"):
        name = item.findtext("category", "").strip("'\"")
        if category and name != category:
            continue
        for value in item.iter("value"):
            text = value.text or ""
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
            if text.startswith("edge-pair:") and len(numbers) == 8:
                edges = [tuple(numbers[0:4]), tuple(numbers[4:8])]
            elif text.startswith("edge:") and len(numbers) == 4:
                edges = [tuple(numbers)]
            else:
                fail("marker value that is no edge or edge pair in %s: %s" % (path, text))
            xs = numbers[0::2]
            ys = numbers[1::2]
            markers.append({"category": name, "edges": edges,
                            "box": (min(xs), min(ys), max(xs), max(ys))})
    return markers


# Bin cell outlines by 10 um squares
class Index:
    step = 10.0

    def __init__(self, components):
        self.bins = collections.defaultdict(list)
        for component in components:
            x1, y1, x2, y2 = component["box"]
            for column in range(int(x1 // self.step), int(x2 // self.step) + 1):
                for row in range(int(y1 // self.step), int(y2 // self.step) + 1):
                    self.bins[column, row].append(component)
        self.by_origin = {(round(c["box"][0], 3), round(c["box"][1], 3), c["master"]): c for c in components}

    def touching(self, box):
        x1, y1, x2, y2 = box
        found = {}
        for column in range(int(x1 // self.step), int(x2 // self.step) + 1):
            for row in range(int(y1 // self.step), int(y2 // self.step) + 1):
                for component in self.bins.get((column, row), []):
                    cx1, cy1, cx2, cy2 = component["box"]
                    if cx1 <= x2 and cx2 >= x1 and cy1 <= y2 and cy2 >= y1:
                        found[component["name"]] = component
        return sorted(found.values(), key=lambda component: (component["box"][1], component["box"][0]))


def overlaps(first, second):
    if not first.is_parallel(second) or first.distance(second.p1) != 0 or first.distance(second.p2) != 0:
        return False
    if first.dx() == 0:
        low, high = sorted((first.y1, first.y2))
        other = sorted((second.y1, second.y2))
    else:
        low, high = sorted((first.x1, first.x2))
        other = sorted((second.x1, second.x2))
    return min(high, other[1]) > max(low, other[0])


# Find the npc shapes whose boundary holds a marker edge, and the placed cell they belong to
def edge_owner(layout, top, layer, edge, index, sizes):
    dbu = layout.dbu
    x1, y1, x2, y2 = [round(value / dbu) for value in edge]
    marker_edge = db.Edge(x1, y1, x2, y2)
    search = db.Box(min(x1, x2) - 1, min(y1, y2) - 1, max(x1, x2) + 1, max(y1, y2) + 1)
    shapes = db.RecursiveShapeIterator(layout, top, layer, search)
    while not shapes.at_end():
        polygon = shapes.shape().polygon
        if polygon is None:
            shapes.next()
            continue
        polygon = polygon.transformed(shapes.trans())
        for polygon_edge in polygon.each_edge():
            if overlaps(polygon_edge, marker_edge):
                path = shapes.path()
                if not path:
                    return None, polygon
                instance = path[0].inst()
                master = instance.cell.name
                if master not in sizes:
                    fail("cell %s of the GDS is in no LEF given" % master)
                width, height = sizes[master]
                outline = db.Box(0, 0, round(width / dbu), round(height / dbu)).transformed(instance.trans)
                key = (round(outline.left * dbu, 3), round(outline.bottom * dbu, 3), master)
                return index.by_origin.get(key), polygon
        shapes.next()
    return None, None


# Give an edge relative to the lower left corner of a cell outline
def local_edge(edge, component):
    x0, y0 = component["box"][0], component["box"][1]
    xs = sorted((edge[0] - x0, edge[2] - x0))
    ys = sorted((edge[1] - y0, edge[3] - y0))
    return "x %.3f..%.3f y %.3f..%.3f" % (xs[0] + 0.0, xs[1] + 0.0, ys[0] + 0.0, ys[1] + 0.0)


def main():
    parser = argparse.ArgumentParser(
        description="List DRC markers with the placed cells and shapes that make them")
    parser.add_argument("--lyrdb", required=True, help="marker database of the DRC run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--gds", required=True, help="merged GDS of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell sizes, once a file")
    parser.add_argument("--category", default="npc.2", help="rule name, or empty for every marker")
    parser.add_argument("--layer", default="95/20", help="layer of the rule, as number/datatype")
    parser.add_argument("--csv", help="also write the table to this file")
    args = parser.parse_args()

    # Load the markers and the layout
    progress("reading " + args.lyrdb)
    markers = parse_markers(args.lyrdb, args.category)
    progress("%d markers of %s" % (len(markers), args.category or "every rule"))
    sizes = parse_lef(args.lef)
    progress("reading " + args.def_file)
    components = parse_def(args.def_file, sizes)
    index = Index(components)
    progress("%d placed components" % len(components))
    progress("reading " + args.gds)
    layout = db.Layout()
    layout.read(args.gds)
    number, datatype = [int(part) for part in args.layer.split("/")]
    layer = layout.find_layer(number, datatype)
    if layer is None:
        fail("layer %s is not in %s" % (args.layer, args.gds))
    top = layout.top_cell()

    # Trace each marker edge to its shape and cell
    rows = []
    pairs = collections.Counter()
    for number, marker in enumerate(markers, 1):
        x1, y1, x2, y2 = marker["box"]
        touching = index.touching(marker["box"])
        owners = []
        for edge in marker["edges"]:
            owner, polygon = edge_owner(layout, top, layer, edge, index, sizes)
            if polygon is None:
                fail("marker %d: no %s shape holds the edge %s" % (number, args.layer, edge))
            if owner is None:
                fail("marker %d: the shape at edge %s belongs to no placed component" % (number, edge))
            owners.append((owner, local_edge(edge, owner)))
        owners.sort(key=lambda pair: pair[0]["box"][0])
        left, right = owners[0], owners[-1]

        # Measure the npc space and the gap between the two outlines
        space = ""
        if len(marker["edges"]) == 2:
            first, second = marker["edges"]
            line = db.DEdge(*first)
            space = "%.3f" % max(line.distance_abs(db.DPoint(*second[0:2])),
                                 line.distance_abs(db.DPoint(*second[2:4])))
        gap = ""
        if left[0] is not right[0] and left[0]["box"][1] == right[0]["box"][1]:
            gap = "%.2f" % (round(right[0]["box"][0] - left[0]["box"][2], 3) + 0.0)
        rows.append({
            "marker": number, "x_um": "%.3f" % ((x1 + x2) / 2), "y_um": "%.3f" % ((y1 + y2) / 2),
            "space_um": space,
            "left_instance": left[0]["name"], "left_master": left[0]["master"],
            "left_orient": left[0]["orient"],
            "left_npc_edge": left[1],
            "right_instance": right[0]["name"], "right_master": right[0]["master"],
            "right_orient": right[0]["orient"], "right_npc_edge": right[1],
            "cell_gap_um": gap,
            "touching": " ".join(component["name"] for component in touching),
        })
        short = [re.sub(r"^sky130_fd_sc_hd__", "", owner["master"]) + " " + owner["orient"]
                 for owner, _ in (left, right)]
        pairs[" | ".join(short)] += 1

    # Print the table and the master pairs
    for row in rows:
        print("marker %(marker)d at (%(x_um)s, %(y_um)s), space %(space_um)s um, cell gap %(cell_gap_um)s um" % row)
        print("  left:  %(left_instance)s %(left_master)s %(left_orient)s, edge at %(left_npc_edge)s" % row)
        print("  right: %(right_instance)s %(right_master)s %(right_orient)s, edge at %(right_npc_edge)s" % row)
        print("  touching the marker: %(touching)s" % row)
    print("left | right masters of the marker edges:")
    for pair, count in pairs.most_common():
        print("  %3d  %s" % (count, pair))

    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.DictWriter(file, fieldnames=list(rows[0]) if rows else ["marker"])
            writer.writeheader()
            writer.writerows(rows)
        progress("wrote " + args.csv)
    progress("%d markers listed" % len(rows))


if __name__ == "__main__":
    main()
