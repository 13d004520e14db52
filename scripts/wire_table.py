#!/usr/bin/env python3
# Wire table of the SRAM channels and passes

import argparse
import datetime
import fnmatch
import math
import re
import sys
import textwrap
from pathlib import Path

import numpy as np

# Gaps under this width, between a macro and another macro or the core edge, are channels
WIDEST_GAP = 200.0

# A straight wire spans no range across a cut; this width keeps it in the interval it lies in
POINT = 0.0005

PLACED = "results/3_3_place_dp.def"
GUIDE = "results/5_1_grt.guide"
CONGESTION = "reports/5_1_congestion.rpt"
ROUTER_LOG = "logs/5_1_grt.log"


class InputError(Exception):
    pass


def say(message):
    print(f"wire table: {message}", file=sys.stderr, flush=True)


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what} {path} is missing")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{what} {path} cannot be read: {error}")


# Technology and cell views

def read_technology(path):
    text = read_text(path, "technology LEF")
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        body = re.sub(r"#[^\n]*", "", body)
        if not re.search(r"TYPE ROUTING", body):
            continue
        direction = re.search(r"DIRECTION (\S+)", body)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        spacing = re.search(r"SPACINGTABLE.*?WIDTH 0 ([\d.]+)", body, re.S) or \
            re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
        if not (direction and width and spacing):
            raise InputError(f"routing layer {name} of {path} lacks a direction, width or spacing")
        layers[name] = {
            "order": len(layers),
            "direction": "H" if direction.group(1) == "HORIZONTAL" else "V",
            "width": float(width.group(1)),
            "spacing": float(spacing.group(1)),
        }
    if not layers:
        raise InputError(f"{path} has no routing layer")
    return layers


def read_cells(paths):
    sizes = {}
    macro_pins = {}
    for path in paths:
        text = read_text(path, "cell LEF")
        for match in re.finditer(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise InputError(f"cell {name} of {path} has no size")
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if not re.search(r"CLASS BLOCK", body):
                continue

            # Signal pins of a macro with the edge that each one sits on
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                rects = [[float(value) for value in rect]
                         for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)]
                if not rects:
                    raise InputError(f"pin {pin_name} of {name} has no shape")
                x1 = min(rect[0] for rect in rects)
                y1 = min(rect[1] for rect in rects)
                x2 = max(rect[2] for rect in rects)
                y2 = max(rect[3] for rect in rects)
                distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
                pins[pin_name] = ((x1 + x2) / 2, (y1 + y2) / 2, min(distances, key=distances.get))
            macro_pins[name] = pins
    return sizes, macro_pins


# Placed layout

def section(text, name, path):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path, "placed DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no units or die area")
    scale = float(units.group(1))
    layout = {"scale": scale, "die": tuple(int(value) / scale for value in die.groups())}

    # Core from the rows
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    if not rows:
        raise InputError(f"{path} has no rows")
    starts = sorted({int(y) for _, y, _, _ in rows})
    height = min(b - a for a, b in zip(starts, starts[1:])) if len(starts) > 1 else 0
    layout["core"] = (min(int(x) for x, _, _, _ in rows) / scale, starts[0] / scale,
                      max(int(x) + int(count) * int(step) for x, _, count, step in rows) / scale,
                      (starts[-1] + height) / scale)

    layout["tracks"] = {(layer, axis): (int(start) / scale, int(count), int(step) / scale)
                        for axis, start, count, step, layer in re.findall(
                            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M)}
    grid = re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO \d+ STEP (\d+) ;", text, re.M)
    layout["gcell"] = {axis: int(step) for axis, _, step in grid}

    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section(text, "COMPONENTS", path), re.M):
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    if not components:
        raise InputError(f"{path} has no placed component")
    layout["components"] = components

    terminals = {}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+([^;]*);", section(text, "PINS", path), re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", body)
        if place:
            terminals[name.replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    layout["terminals"] = terminals

    nets = {}
    for name, body in re.findall(r"^\s*- (\S+)([^;]*);", section(text, "NETS", path), re.M):
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    if not nets:
        raise InputError(f"{path} has no nets")
    layout["nets"] = nets

    # Supply wires as obstacles on their layers; vias stand inside these shapes
    supply = section(text, "SPECIALNETS", path)
    unread = re.search(r"\+ (RECT|POLYGON|VIRTUAL)\b", supply)
    if unread:
        raise InputError(f"{path}: supply wires drawn as {unread.group(1)} are not read")
    shapes = []
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) "
            r"\( (\S+) (\S+)(?: -?\d+)? \)", supply):
        half = int(width) / 2
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        xs = sorted((int(x1), int(x2)))
        ys = sorted((int(y1), int(y2)))
        if xs[0] == xs[1]:
            box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
        else:
            box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
        shapes.append((layer, tuple(value / scale for value in box)))
    if not shapes:
        raise InputError(f"{path} has no supply wires")

    # Routing blockages
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for layer, x1, y1, x2, y2 in re.findall(
                r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
            blockages.append((layer, tuple(int(value) / scale for value in (x1, y1, x2, y2))))
    layout["shapes"] = shapes + blockages
    layout["blockages"] = blockages
    return layout


# Global route

def read_guide(path, layers, scale, die):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"route guide {path} is missing")
    rect = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    name = None
    inside = False
    boxes = []
    nets = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not inside:
                if line == "(" and name is not None:
                    inside = True
                elif name is None and re.fullmatch(r"[^\s()]+", line):
                    name = line
                else:
                    raise InputError(f"{path} line {number} not understood: {line[:80]}")
                continue
            if line == ")":
                inside = False
                name = None
                nets += 1
                continue
            match = rect.match(line)
            if not match:
                raise InputError(f"{path} line {number} not understood: {line[:80]}")
            layer = match.group(5)
            if layer not in layers:
                raise InputError(f"{path} line {number} names {layer}, which is not a routing layer")
            x1, y1, x2, y2 = (int(value) for value in match.groups()[:4])
            if x2 <= x1 or y2 <= y1:
                raise InputError(f"{path} line {number} is an empty box: {line[:80]}")
            boxes.append((nets, layers[layer]["order"], x1, y1, x2, y2))
    if inside or name is not None:
        raise InputError(f"{path} ends inside the guide of net {name}")
    if not boxes:
        raise InputError(f"{path} holds no route")
    array = np.unique(np.array(boxes, dtype=np.int64), axis=0)

    # The commonest box width is one gcell, and every edge lies on that grid or on the die edge
    widths, counts = np.unique(array[:, 4] - array[:, 2], return_counts=True)
    cell = int(widths[np.argmax(counts)])
    edges = np.rint(np.array(die) * scale).astype(np.int64)
    off = np.any((array[:, 2:6] % cell != 0) & (array[:, 2:6] != edges[[2, 3, 2, 3]]), axis=1)
    if off.any():
        raise InputError(f"{path}: box {array[np.argmax(off), 2:6].tolist()} is off the {cell} routing grid")
    say(f"read {nets} net guides, {len(array)} boxes on a {cell / scale:g} um grid")

    # Boxes that cross a gcell boundary are wires; single cells hold vias and pin access. The last
    # gcell of each row and column reaches on to the die edge.
    wires = {}
    for direction, along, across in (("H", (2, 4), (3, 5)), ("V", (3, 5), (2, 4))):
        last = int(edges[along[1] - 2] // cell) - 1
        first_boundary = np.maximum(array[:, along[0]] // cell + 1, 1)
        last_boundary = np.minimum(-(-array[:, along[1]] // cell) - 1, last)
        part = array[last_boundary >= first_boundary]
        wires[direction] = {
            "layer": part[:, 1],
            "low": part[:, along[0]] / scale,
            "high": part[:, along[1]] / scale,
            "from": part[:, across[0]] / scale,
            "to": part[:, across[1]] / scale,
        }
    return nets, cell / scale, wires


def read_congestion(path):
    text = read_text(path, "congestion report")
    items = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        kind = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", line)
        comment = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) (?:congestion|overflow):(\d+)", line)
        box = re.fullmatch(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+", line)
        if kind:
            current = {"direction": kind.group(1)[0]}
            items.append(current)
        elif current is not None and line.startswith("srcs:"):
            current["nets"] = len(line.split()) - 1
        elif current is not None and comment:
            current["capacity"], current["usage"], current["overflow"] = (int(value) for value in comment.groups())
        elif current is not None and box:
            current["box"] = tuple(float(value) for value in box.groups())
        else:
            raise InputError(f"{path} line {number} not understood: {line[:80]}")
    for item in items:
        if "box" not in item or "overflow" not in item:
            raise InputError(f"{path}: an entry lacks its box or its overflow")
    return items


def read_router_log(path):
    text = read_text(path, "global route log")
    resources = re.findall(r"Routing resources analysis:\n[^\n]*\n[^\n]*\n-{10,}\n(.*?)\n-{10,}", text, re.S)
    final = re.findall(r"Final congestion report:\n[^\n]*\n-{10,}\n(.*?)\n-{10,}\n(Total[^\n]*)", text, re.S)
    if not resources or not final:
        raise InputError(f"{path} has no table of routing resources or no final congestion report")
    layers = {}
    for line in resources[-1].splitlines():
        fields = line.split()
        if len(fields) != 5 or not fields[2].isdigit() or not fields[3].isdigit():
            raise InputError(f"{path}: resource line not understood: {line}")
        layers[fields[0]] = {"direction": fields[1], "resource": int(fields[3])}
    pattern = r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)"
    for line in final[-1][0].splitlines():
        match = re.fullmatch(pattern, line.strip())
        if not match or match.group(1) not in layers:
            raise InputError(f"{path}: congestion line not understood: {line}")
        layers[match.group(1)].update(demand=int(match.group(3)), overflow=int(match.group(7)))
    total = re.fullmatch(pattern, final[-1][1].strip())
    if not total:
        raise InputError(f"{path}: total congestion line not understood: {final[-1][1]}")
    return layers, int(total.group(7)), len(final)


# Macro places and pins

def place_macros(layout, sizes, macro_pins):
    macros = {}
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in macro_pins:
            continue
        width, height = sizes[master]
        if orient not in ("N", "S", "FN", "FS"):
            raise InputError(f"macro {name} is turned ({orient})")
        mirror_x = orient in ("S", "FN")
        mirror_y = orient in ("S", "FS")
        swap = {"west": "east", "east": "west"} if mirror_x else {}
        swap.update({"south": "north", "north": "south"} if mirror_y else {})
        pins = {}
        for pin, (pin_x, pin_y, side) in macro_pins[master].items():
            pins[pin] = (x + (width - pin_x if mirror_x else pin_x),
                         y + (height - pin_y if mirror_y else pin_y), swap.get(side, side))
        macros[name] = {"box": (x, y, x + width, y + height), "orient": orient, "pins": pins}
    if not macros:
        raise InputError("the placed DEF holds no macro of the given views")
    return macros


def pin_points(layout, sizes, macros):
    """One point a pin: macro pins where they are, cells at their centres."""
    components = layout["components"]
    terminals = layout["terminals"]
    points = {}
    connected = set()
    for net, members in layout["nets"].items():
        found = []
        for inst, pin in members:
            if inst == "PIN":
                if pin not in terminals:
                    raise InputError(f"net {net} reaches pin {pin}, which is not placed")
                found.append(terminals[pin])
                continue
            if inst in macros:
                if pin not in macros[inst]["pins"]:
                    raise InputError(f"net {net} reaches {inst}/{pin}, which the macro view lacks")
                found.append(macros[inst]["pins"][pin][:2])
                continue
            if inst not in components:
                raise InputError(f"net {net} reaches {inst}, which is not placed")
            master, x, y, _ = components[inst]
            if master not in sizes:
                raise InputError(f"cell {master} of {inst} is in no cell view")
            width, height = sizes[master]
            found.append((x + width / 2, y + height / 2))
        if len(found) > 1:
            points[net] = np.array(found)
            connected.update(member for member in members if member[0] in macros)
    return points, connected


def spanning_edges(points):
    """Edges of the rectilinear minimum spanning tree of each net."""
    first = []
    second = []
    for net, xy in points.items():
        count = len(xy)
        if count == 2:
            first.append(xy[0])
            second.append(xy[1])
            continue
        distance = np.abs(xy - xy[0]).sum(axis=1)
        parent = np.zeros(count, dtype=int)
        joined = np.zeros(count, dtype=bool)
        joined[0] = True
        distance[0] = np.inf
        for _ in range(count - 1):
            nearest = int(np.argmin(distance))
            first.append(xy[parent[nearest]])
            second.append(xy[nearest])
            joined[nearest] = True
            distance[nearest] = np.inf
            closer = np.abs(xy - xy[nearest]).sum(axis=1)
            better = (closer < distance) & ~joined
            distance[better] = closer[better]
            parent[better] = nearest
    if not first:
        raise InputError("no net of the placed DEF has two pins")
    first = np.array(first)
    second = np.array(second)
    return {"x1": first[:, 0], "y1": first[:, 1], "x2": second[:, 0], "y2": second[:, 1]}


# Channels and passes

def cluster(values, tolerance=1.0):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] <= tolerance:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def find_regions(layout, macros, closed_routing, ce_pattern, history_pattern, east_channel):
    core = layout["core"]
    die = layout["die"]
    regions = []

    def label(name):
        if name.startswith("the "):
            return name
        return "History SRAM" if fnmatch.fnmatchcase(name, history_pattern) else name

    def region(name, kind, boxes, along=None, gap=None):
        width = boxes[0][2] - boxes[0][0] if along == "V" else boxes[0][3] - boxes[0][1]
        regions.append({"name": name, "kind": kind, "boxes": boxes, "along": along, "width": width,
                        "gap": gap})

    # The CE array: three columns and three rows
    array = {name: macro["box"] for name, macro in macros.items() if fnmatch.fnmatchcase(name, ce_pattern)}
    columns = cluster([box[0] for box in array.values()])
    rows = cluster([box[1] for box in array.values()])
    if len(array) != 9 or len(columns) != 3 or len(rows) != 3:
        raise InputError(f"expected a 3 x 3 array of {ce_pattern} macros, found {len(array)} "
                         f"in {len(columns)} columns and {len(rows)} rows")
    column_spans = []
    for group in columns:
        members = [box for box in array.values() if box[0] in group]
        column_spans.append((max(box[0] for box in members), min(box[2] for box in members)))
    row_spans = []
    for group in reversed(rows):
        members = [box for box in array.values() if box[1] in group]
        row_spans.append((max(box[1] for box in members), min(box[3] for box in members)))
    array_box = (min(box[0] for box in array.values()), min(box[1] for box in array.values()),
                 max(box[2] for box in array.values()), max(box[3] for box in array.values()))

    # Column channels from west to east, row channels from north to south
    for index in range(2):
        x1, x2 = column_spans[index][1], column_spans[index + 1][0]
        region(f"Column channel {index + 1}", "channel", [(x1, y1, x2, y2) for y1, y2 in row_spans], "V")
    for index in range(2):
        y1, y2 = row_spans[index + 1][1], row_spans[index][0]
        region(f"Row channel {index + 1}", "channel", [(x1, y1, x2, y2) for x1, x2 in column_spans], "H")
    for row in range(2):
        for column in range(2):
            box = (column_spans[column][1], row_spans[row + 1][1], column_spans[column + 1][0], row_spans[row][0])
            region(f"Junction of row channel {row + 1} and column channel {column + 1}", "crossing", [box])

    # The array's edges: gaps to the core edge, which reach the die edge, and the east channel
    if 0 < array_box[0] - core[0] < WIDEST_GAP:
        region("Array west, to the die edge", "channel", [(die[0], array_box[1], array_box[0], array_box[3])], "V",
               array_box[0] - core[0])
    if 0 < core[3] - array_box[3] < WIDEST_GAP:
        region("Array north, to the die edge", "channel", [(array_box[0], array_box[3], array_box[2], die[3])], "H",
               core[3] - array_box[3])
    region("Array east channel", "channel",
           [(array_box[2], array_box[1], array_box[2] + east_channel, array_box[3])], "V")

    # Every other macro: gaps on each side to the array, another macro, the keep-out or the core edge
    others = {name: macro["box"] for name, macro in macros.items() if name not in array}
    obstacles = [("the CE array", array_box)] + [(name, box) for name, box in others.items()] + \
        [("the keep-out", box) for box in closed_routing]
    for name, box in sorted(others.items()):
        for side in ("north", "west", "south", "east"):
            found = gap_on_side(box, side, obstacles, core, name)
            if found is None:
                continue
            gap, target, region_box = found
            along = "H" if side in ("north", "south") else "V"
            if target == "the core edge":
                region(f"{label(name)} {side}, to the die edge", "channel",
                       [stretch_to_die(region_box, side, die)], along, gap)
            else:
                kind = "band" if target == "the CE array" else "channel"
                region(f"{label(name)} {side}, {kind} to {label(target)}", "channel", [region_box], along)

    # The pass at the array's south-east corner, to the nearest obstacle south-east of it
    corner = (array_box[2], array_box[1])
    candidates = [(math.hypot(box[0] - corner[0], corner[1] - box[3]), label, box)
                  for label, box in obstacles[1:] if box[0] > corner[0] and box[3] < corner[1]]
    if candidates:
        _, target, box = min(candidates)
        region(f"Pass at the array's south-east corner, to {label(target)}", "crossing",
               [(corner[0], box[3], box[0], corner[1])])
    return regions


def gap_on_side(box, side, obstacles, core, own):
    x1, y1, x2, y2 = box
    best = None
    for label, other in obstacles:
        if label == own:
            continue
        if side in ("north", "south"):
            low, high = max(x1, other[0]), min(x2, other[2])
            gap = other[1] - y2 if side == "north" else y1 - other[3]
        else:
            low, high = max(y1, other[1]), min(y2, other[3])
            gap = other[0] - x2 if side == "east" else x1 - other[2]
        if high - low <= 0 or not 0 < gap < WIDEST_GAP:
            continue
        if best is None or gap < best[0]:
            if side == "north":
                region_box = (low, y2, high, other[1])
            elif side == "south":
                region_box = (low, other[3], high, y1)
            elif side == "east":
                region_box = (x2, low, other[0], high)
            else:
                region_box = (other[2], low, x1, high)
            best = (gap, label, region_box)
    edge = {"north": core[3] - y2, "south": y1 - core[1], "east": core[2] - x2, "west": x1 - core[0]}[side]
    if 0 < edge < WIDEST_GAP and (best is None or edge < best[0]):
        region_box = {"north": (x1, y2, x2, core[3]), "south": (x1, core[1], x2, y1),
                      "east": (x2, y1, core[2], y2), "west": (core[0], y1, x1, y2)}[side]
        best = (edge, "the core edge", region_box)
    return best


def stretch_to_die(box, side, die):
    x1, y1, x2, y2 = box
    return {"north": (x1, y1, x2, die[3]), "south": (x1, die[1], x2, y2),
            "east": (x1, y1, die[2], y2), "west": (die[0], y1, x2, y2)}[side]


# Cuts across a region

class Cuts:
    """Wires and tracks that cross a line, on the gcell boundary at c, through the open space."""

    def __init__(self, layout, closed, layers, reserves, cell, edges, wires):
        self.layout = layout
        self.closed = closed
        self.layers = layers
        self.reserves = reserves
        self.cell = cell
        self.edges = edges
        self.wires = wires
        self.lines = {}
        die = layout["die"]
        self.boundaries = {"H": int((die[2] - die[0]) / cell + 1e-9) - 1,
                           "V": int((die[3] - die[1]) / cell + 1e-9) - 1}
        self.obstacles = {}
        for name in layers:
            boxes = [box for layer, box in layout["shapes"] if layer == name]
            self.obstacles[name] = np.array(boxes).reshape(-1, 4)

    def line(self, direction, position):
        key = (direction, position)
        if key in self.lines:
            return self.lines[key]
        die = self.layout["die"]

        # Open intervals of the line, which runs across the wires of this direction
        if direction == "H":
            low, high = die[1], die[3]
            blocks = sorted((box[1], box[3]) for box in self.closed if box[0] < position < box[2])
        else:
            low, high = die[0], die[2]
            blocks = sorted((box[0], box[2]) for box in self.closed if box[1] < position < box[3])
        opens = []
        start = low
        for block_low, block_high in blocks:
            if block_low > start:
                opens.append((start, block_low))
            start = max(start, block_high)
        if start < high:
            opens.append((start, high))

        # Spanning tree edges and routed wires that cross the line
        result = {"opens": opens}
        if self.edges is not None:
            if direction == "H":
                a, b, c, d = self.edges["x1"], self.edges["x2"], self.edges["y1"], self.edges["y2"]
            else:
                a, b, c, d = self.edges["y1"], self.edges["y2"], self.edges["x1"], self.edges["x2"]
            crossing = (np.minimum(a, b) < position) & (np.maximum(a, b) > position)
            result["estimate"] = self.spread(np.minimum(c, d)[crossing], np.maximum(c, d)[crossing], opens)
        if self.wires is not None:
            wires = self.wires[direction]
            crossing = (wires["low"] < position) & (wires["high"] > position)
            result["route"] = self.spread(wires["from"][crossing], wires["to"][crossing], opens)
            result["route_layer"] = wires["layer"][crossing]
        self.lines[key] = result
        return result

    @staticmethod
    def spread(low, high, opens):
        """Each wire's range across the line, and where it goes when macros close all of it."""
        low = low - POINT
        high = high + POINT
        total = np.zeros(len(low))
        for open_low, open_high in opens:
            total += np.clip(np.minimum(high, open_high) - np.maximum(low, open_low), 0, None)
        nearest = np.full(len(low), np.nan)
        closed = total <= 0
        if closed.any() and opens:
            best = np.full(closed.sum(), np.inf)
            for open_low, open_high in opens:
                beyond = low[closed] - open_high
                before = open_low - high[closed]
                distance = np.maximum(np.maximum(beyond, before), 0)
                point = np.where(beyond > 0, open_high - POINT, open_low + POINT)
                update = distance < best
                best[update] = distance[update]
                chosen = nearest[closed]
                chosen[update] = point[update]
                nearest[closed] = chosen
        return {"low": low, "high": high, "total": total, "nearest": nearest}

    @staticmethod
    def share(spread, ranges):
        inside = np.zeros(len(spread["low"]))
        for low, high in ranges:
            inside += np.clip(np.minimum(spread["high"], high) - np.maximum(spread["low"], low), 0, None)
        share = np.divide(inside, spread["total"], out=np.zeros_like(inside), where=spread["total"] > 0)
        nearest = spread["nearest"]
        for low, high in ranges:
            share[(spread["total"] <= 0) & (nearest >= low) & (nearest <= high)] = 1.0
        return share

    def measure(self, direction, position, ranges):
        line = self.line(direction, position)
        ranges = clip_ranges(ranges, line["opens"])
        figures = {"extent": sum(high - low for low, high in ranges), "tracks": {}, "route": {}}

        # Free tracks of each layer of this direction, less the reserve
        axis = "Y" if direction == "H" else "X"
        band = (position - self.cell / 2, position + self.cell / 2)
        for name, layer in self.layers.items():
            if layer["direction"] != direction:
                continue
            if (name, axis) not in self.layout["tracks"]:
                raise InputError(f"the placed DEF has no {axis} tracks on {name}")
            start, count, step = self.layout["tracks"][(name, axis)]
            boxes = self.obstacles[name]
            bloat = layer["spacing"] + layer["width"] / 2
            if direction == "H":
                near = boxes[(boxes[:, 0] < band[1]) & (boxes[:, 2] > band[0])]
                blocked = merge(zip(near[:, 1] - bloat, near[:, 3] + bloat))
            else:
                near = boxes[(boxes[:, 1] < band[1]) & (boxes[:, 3] > band[0])]
                blocked = merge(zip(near[:, 0] - bloat, near[:, 2] + bloat))
            free = 0
            for low, high in ranges:
                free += count_tracks(start, count, step, low, high)
                for block_low, block_high in blocked:
                    free -= count_tracks(start, count, step, max(low, block_low + 1e-6),
                                         min(high, block_high - 1e-6))
            figures["tracks"][name] = int(math.floor(free * (1 - self.reserves.get(name, 0.0)) + 1e-9))

        if "estimate" in line:
            figures["estimate"] = float(self.share(line["estimate"], ranges).sum())
        if "route" in line:
            share = self.share(line["route"], ranges)
            for name, layer in self.layers.items():
                used = float(share[line["route_layer"] == layer["order"]].sum())
                if used > 0 or layer["direction"] == direction:
                    figures["route"][name] = used
        return figures


def clip_ranges(ranges, opens):
    clipped = []
    for low, high in ranges:
        for open_low, open_high in opens:
            if min(high, open_high) > max(low, open_low):
                clipped.append((max(low, open_low), min(high, open_high)))
    return clipped


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def count_tracks(start, count, step, low, high):
    if high < low:
        return 0
    first = max(0, math.ceil((low - start) / step - 1e-9))
    last = min(count - 1, math.floor((high - start) / step + 1e-9))
    return max(0, last - first + 1)


def measure_region(cuts, region, direction, overflow):
    """The tightest cut of a region for wires of one direction."""
    cell = cuts.cell
    by_position = {}
    for box in region["boxes"]:
        if direction == "H":
            along, across = (box[0], box[2]), (box[1], box[3])
        else:
            along, across = (box[1], box[3]), (box[0], box[2])
        first = max(math.ceil((along[0] + cell / 2) / cell - 1e-9), 1)
        last = min(math.floor((along[1] - cell / 2) / cell + 1e-9), cuts.boundaries[direction])
        positions = [index * cell for index in range(first, last + 1)]
        if not positions:
            positions = [round((along[0] + along[1]) / 2 / cell) * cell]
        for position in positions:
            by_position.setdefault(round(position, 4), []).append(across)

    worst = None
    peak_estimate = 0.0
    for position, ranges in sorted(by_position.items()):
        figures = cuts.measure(direction, position, ranges)
        tracks = sum(figures["tracks"].values())
        route = sum(figures["route"].values())
        peak_estimate = max(peak_estimate, figures.get("estimate", 0.0))
        load = (route if figures["route"] else figures.get("estimate", 0.0)) / max(tracks, 1)
        if worst is None or load > worst[0]:
            worst = (load, position, figures)
    _, position, figures = worst

    # Overflowing gcell edges whose centre lies in the region
    edges = [item for item in overflow if item["direction"] == direction and
             any(inside(box, item["box"]) for box in region["boxes"])]
    for item in edges:
        item["region"] = region["name"]
    return {"position": position, "figures": figures, "estimate": peak_estimate,
            "overflow_edges": len(edges), "overflow": sum(item["overflow"] for item in edges)}


def inside(box, cell_box):
    x = (cell_box[0] + cell_box[2]) / 2
    y = (cell_box[1] + cell_box[3]) / 2
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def facing_pins(region, macros, connected):
    """Connected macro pins on the macro edges that bound the region."""
    counts = {}
    for name, macro in macros.items():
        mx1, my1, mx2, my2 = macro["box"]
        for pin, (x, y, side) in macro["pins"].items():
            if (name, pin) not in connected:
                continue
            for x1, y1, x2, y2 in region["boxes"]:
                faces = {"east": abs(x1 - mx2) < 1 and y1 <= y <= y2,
                         "west": abs(x2 - mx1) < 1 and y1 <= y <= y2,
                         "north": abs(y1 - my2) < 1 and x1 <= x <= x2,
                         "south": abs(y2 - my1) < 1 and x1 <= x <= x2}[side]
                if faces:
                    port = re.match(r"\D+(\d)", pin)
                    key = f"port {port.group(1)}" if port else "other"
                    counts[key] = counts.get(key, 0) + 1
                    break
    return counts


# Report

def number(value, places=0):
    return f"{value:,.{places}f}"


def box_text(box):
    return "({}, {}) to ({}, {})".format(*(number(value, 2) for value in box))


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return "\n".join(lines) + "\n"


def file_line(path):
    stat = Path(path).stat()
    stamp = datetime.datetime.fromtimestamp(stat.st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")
    return [f"``{path}``", f"{stamp} UTC", number(stat.st_size)]


def clusters(items, cell):
    """Groups of overflowing gcells with at most two gcells between neighbours."""
    groups = []
    for item in items:
        joined = [group for group in groups
                  if any(abs(item["box"][0] - other["box"][0]) < 3.5 * cell and
                         abs(item["box"][1] - other["box"][1]) < 3.5 * cell for other in group)]
        merged = [item]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return groups


def needed(extent, demand, tracks, use):
    if tracks <= 0:
        return "no tracks"
    return number(extent * demand / (tracks * use), 1)


def paragraph(text):
    return textwrap.fill(text, 100)


def heading(text, mark):
    return text + "\n" + mark * len(text)


def direction_name(direction):
    return "east-west" if direction == "H" else "north-south"


def write_report(args, layout, macros, regions, results, overflow, router, inputs):
    die = layout["die"]
    routing = args.layer_names
    use = f"{100 * args.target_use:.0f}%"
    blocks = [heading(args.title, "=")]

    # Source and floorplan
    blocks.append(paragraph(
        f"This file is generated by ``{args.target}``, which runs ``scripts/wire_table.py`` on the layout in "
        f"``{args.layout}``. Edit the script or the layout, not this file. It was made from these files:"))
    blocks.append(list_table(["File", "Modified", "Bytes"], [file_line(path) for path in inputs]))
    reserves = ", ".join(f"{args.reserves[name]:g} on {name}" for name in routing if name in args.reserves)
    blocks.append(paragraph(
        f"The die is {number(die[2] - die[0], 2)} x {number(die[3] - die[1], 2)} um and the core "
        f"{box_text(layout['core'])} um. Global routing runs on a {args.cell:g} um grid on {routing[0]} to "
        f"{routing[-1]}, and each layer is held back by its reserve ({reserves}). The macros stand here:"))
    blocks.append(list_table(["Macro", "Box (um)", "Orientation"],
                             [[f"``{name}``", box_text(macro["box"]), macro["orient"]]
                              for name, macro in sorted(macros.items())]))

    # Regions
    blocks.append(heading("Channels and passes", "-"))
    blocks.append(paragraph(
        "A channel runs between two facing macro edges, or between a macro edge and the core edge, less than "
        f"{WIDEST_GAP:g} um apart. A channel to the core edge reaches on to the die edge, because the router "
        "uses the margin. The array's east channel has the width of the floorplan's channel. The junctions and "
        "the pass carry wires both ways. Pins are the connected macro pins on the edges that bound the region."))
    rows = []
    for region in regions:
        pins = results[region["name"]]["pins"]
        if region["kind"] == "channel":
            wires = f"along {direction_name(region['along'])}"
            width = number(region["width"], 2)
            if region["gap"] is not None:
                width += f" ({number(region['gap'], 2)} to the core edge)"
        else:
            wires = "both ways"
            box = region["boxes"][0]
            width = f"{number(box[2] - box[0], 2)} x {number(box[3] - box[1], 2)}"
        rows.append([region["name"], "; ".join(box_text(box) for box in region["boxes"]), width, wires,
                     ", ".join(f"{count} ({key})" for key, count in sorted(pins.items())) or "none"])
    blocks.append(list_table(["Region", "Box (um)", "Width (um)", "Wires", "Pins"], rows, [20, 34, 12, 14, 20]))

    # Demand against capacity
    blocks.append(heading("Demand against capacity", "-"))
    blocks.append(paragraph(
        "Each row is the tightest cut of a region for the wires of one direction, a line across them on a "
        "gcell boundary through the region's open space. The tracks are those of that direction's layers "
        "whose centre lies in the region, less every track that a supply wire or blockage closes within half "
        "a gcell of the cut, and less the layer's reserve. The estimate rests on the placement alone and is "
        "the largest over the region's cuts. It takes each net's rectilinear spanning tree and spreads each "
        "edge evenly over its span across the cut, on the open parts of the line only. The route counts the "
        "global route's wires across the tightest cut, and the overflow counts the congestion report's "
        "edges whose centre lies in the region. The extent for a use is the extent across the cut that would "
        f"hold the demand at {use} of its tracks."))
    rows = []
    for region in regions:
        if region["kind"] == "channel":
            directions = [("along", region["along"]), ("across", "V" if region["along"] == "H" else "H")]
        else:
            directions = [("through", "H"), ("through", "V")]
        for role, direction in directions:
            result = results[region["name"]][direction]
            figures = result["figures"]
            tracks = sum(figures["tracks"].values())
            route = sum(figures["route"].values())
            sizing = role != "across"
            rows.append([
                region["name"],
                f"{role}, {direction_name(direction)}",
                ("x" if direction == "H" else "y") + " = " + number(result["position"], 1),
                number(figures["extent"], 1),
                f"{tracks} (" + " + ".join(f"{count} {name}" for name, count in figures["tracks"].items()) + ")",
                number(result["estimate"]),
                f"{route:.0f} (" + " + ".join(f"{used:.0f} {name}" for name, used in figures["route"].items()) + ")",
                f"{100 * route / max(tracks, 1):.0f}%",
                f"{result['overflow']} on {result['overflow_edges']} edges" if result["overflow_edges"] else "0",
                needed(figures["extent"], result["estimate"], tracks, args.target_use) if sizing else "",
                needed(figures["extent"], route, tracks, args.target_use) if sizing else "",
            ])
    blocks.append(list_table(["Region", "Wires", "Cut", "Extent (um)", "Tracks", "Estimate", "Route", "Use",
                              "Overflow", f"Extent for {use}, estimate (um)", f"Extent for {use}, route (um)"],
                             rows))

    # Overflow outside the regions
    blocks.append(heading("Overflow", "-"))
    outside = [item for item in overflow if "region" not in item]
    blocks.append(paragraph(
        f"The congestion report lists {len(overflow)} overflowing gcell edges with "
        f"{sum(item['overflow'] for item in overflow)} tracks over the adjusted capacity, "
        f"{sum(item['overflow'] for item in outside)} of them on {len(outside)} edges outside the regions "
        f"above. The last full congestion table of the router's log ends with {router[1]} tracks of overflow."
        + (" Outside the regions, the edges group as follows, with at most two gcells between neighbours:"
           if outside else "")))
    if outside:
        rows = []
        for group in sorted(clusters(outside, args.cell), key=lambda group: -sum(item["overflow"] for item in group)):
            box = (min(item["box"][0] for item in group), min(item["box"][1] for item in group),
                   max(item["box"][2] for item in group), max(item["box"][3] for item in group))
            directions = sorted({item["direction"] for item in group})
            rows.append([box_text(box), " and ".join(direction_name(direction) for direction in directions),
                         len(group), sum(item["overflow"] for item in group)])
        blocks.append(list_table(["Box (um)", "Wires", "Edges", "Overflow"], rows))
    blocks.append(paragraph("The router's resources and final demand by layer, from its log:"))
    blocks.append(list_table(["Layer", "Direction", "Resources", "Demand", "Overflow"],
                             [[name, layer["direction"], number(layer["resource"]), number(layer.get("demand", 0)),
                               layer.get("overflow", 0)] for name, layer in router[0].items()
                              if layer["resource"] > 0]))
    return "\n\n".join(block.rstrip("\n") for block in blocks) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Wire table of the channels and passes of a layout")
    parser.add_argument("--layout", required=True, help="layout folder with results, reports and logs")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro views")
    parser.add_argument("--layers", nargs=2, default=["met1", "met4"], help="lowest and highest routing layer")
    parser.add_argument("--reserves", default="", help="layer names and the share of tracks held back")
    parser.add_argument("--ce-pattern", default="*u_ce_unit*")
    parser.add_argument("--history-pattern", default="*u_history*")
    parser.add_argument("--east-channel", type=float, default=60.0, help="array east channel width (um)")
    parser.add_argument("--target-use", type=float, default=0.85, help="share of tracks that sizes a region")
    parser.add_argument("--title", default="Wire table")
    parser.add_argument("--target", default="scripts/wire_table.py")
    parser.add_argument("--output", help="RST file; standard output by default")
    args = parser.parse_args()

    layout_dir = Path(args.layout)
    inputs = [layout_dir / PLACED, layout_dir / GUIDE, layout_dir / CONGESTION, layout_dir / ROUTER_LOG]
    try:
        for path in inputs:
            if not path.is_file():
                raise InputError(f"{path} is missing")
        times = [path.stat().st_mtime for path in inputs]

        # The placement must come before its route, or the files belong to different runs
        if times[0] > min(times[1], times[2]) or max(times[1], times[2]) > times[3] + 1:
            raise InputError(f"the files in {layout_dir} come from different runs (placed DEF, guide, "
                             "report and log are out of order)")

        layers = read_technology(args.tech_lef)
        names = list(layers)
        if args.layers[0] not in layers or args.layers[1] not in layers:
            raise InputError(f"routing layers {args.layers} are not in {args.tech_lef}")
        routing = names[names.index(args.layers[0]):names.index(args.layers[1]) + 1]
        layers = {name: layers[name] for name in routing}
        for order, name in enumerate(names):
            if name in layers:
                layers[name]["order"] = order
        args.layer_names = routing
        fields = args.reserves.split()
        if len(fields) % 2:
            raise InputError(f"reserves not understood: {args.reserves}")
        args.reserves = {fields[index]: float(fields[index + 1]) for index in range(0, len(fields), 2)}

        sizes, macro_pins = read_cells(args.lef)
        say(f"reading {inputs[0]}")
        layout = read_def(inputs[0])
        macros = place_macros(layout, sizes, macro_pins)
        say(f"{len(layout['components'])} components, {len(layout['nets'])} nets, {len(macros)} macros")

        guide_layers = {name: {"order": order} for order, name in enumerate(names)}
        guide_nets, cell, wires = read_guide(inputs[1], guide_layers, layout["scale"], layout["die"])
        for axis, step in layout["gcell"].items():
            if abs(step / layout["scale"] - cell) > 1e-6:
                raise InputError(f"the guide's grid of {cell} um differs from the DEF's {axis} grid")
        args.cell = cell
        overflow = read_congestion(inputs[2])
        router = read_router_log(inputs[3])

        # Areas closed to routing: the macros, and blockages on every routing layer
        by_box = {}
        for layer, box in layout["blockages"]:
            by_box.setdefault(box, set()).add(layer)
        closed_routing = [box for box, found in by_box.items() if set(routing) <= found]
        closed = [macro["box"] for macro in macros.values()] + closed_routing

        regions = find_regions(layout, macros, closed_routing, args.ce_pattern, args.history_pattern,
                                        args.east_channel)
        say(f"{len(regions)} channels and passes")

        points, connected = pin_points(layout, sizes, macros)
        edges = spanning_edges(points)
        say(f"{len(points)} nets of two or more pins give {len(edges['x1'])} spanning tree edges")

        cuts = Cuts(layout, closed, layers, args.reserves, cell, edges, wires)
        results = {}
        for region in regions:
            results[region["name"]] = {"pins": facing_pins(region, macros, connected)}
            for direction in ("H", "V"):
                results[region["name"]][direction] = measure_region(cuts, region, direction, overflow)

        text = write_report(args, layout, macros, regions, results, overflow, router,
                            [str(path) for path in inputs])
        if [path.stat().st_mtime for path in inputs] != times:
            raise InputError(f"the files in {layout_dir} changed while they were read")
    except InputError as error:
        say(f"FAIL: {error}")
        return 1

    if args.output:
        Path(args.output).write_text(text)
        say(f"wrote {args.output}")
    else:
        sys.stdout.write(text)
    loaded = sum(1 for region in regions for direction in ("H", "V")
                 if results[region["name"]][direction]["overflow_edges"])
    say(f"{len(regions)} regions, {loaded} region directions with overflow, "
        f"{sum(item['overflow'] for item in overflow)} tracks of overflow in the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
