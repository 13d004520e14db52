# Picture of an ECO's cells

import os
import re

import klayout.db as db
import klayout.lay as lay

# Read cell sizes from LEF, and the placed instances of the start and final DEF
sizes = {}
for path in [os.environ["SC_LEF"]] + os.environ["MACRO_LEF_FILES"].split():
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = {}
    for name, cell, x, y, orient in PLACED.findall(components):
        if "__fill_" not in cell:
            cells[name] = (cell, int(x), int(y), orient)
    return units, die, cells


units, die, start = read_def(os.environ["START_DEF"])
_, _, final = read_def(os.environ["STAGE_INPUT"])
added = {name: place for name, place in final.items() if name not in start}
print(f"image_patch: {len(added)} cells added, {len(set(start) - set(final))} removed")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(os.environ.get("DESIGN_NAME", "top"))
kinds = {"cells": "#d5dbe5", "sram": "#f2d3a2", "added": "#c0392b", "die": "#000000"}
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}

# Draw the start cells pale, and each added cell with a mark large enough to see
mark = float(os.environ.get("MARK_UM", "4")) * units
for name, (cell, x, y, orient) in final.items():
    width, height = (round(value * units) for value in sizes.get(cell, (0, 0)))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if name in added:
        center = box.center()
        top.shapes(layers["added"]).insert(db.Box(center.x - mark, center.y - mark, center.x + mark, center.y + mark))
    else:
        top.shapes(layers["sram" if cell == os.environ["SRAM_NAME"] else "cells"]).insert(box)

frame = 4 * units
x1, y1, x2, y2 = die
for box in (db.Box(x1, y1, x2, y1 + frame), db.Box(x1, y2 - frame, x2, y2),
            db.Box(x1, y1, x1 + frame, y2), db.Box(x2 - frame, y1, x2, y2)):
    top.shapes(layers["die"]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, (kind, color) in enumerate(kinds.items()):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % (number + 1)
    node.fill_color = node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Show the window in microns where one is given, else the whole die
size = int(os.environ["IMAGE_SIZE"])
if os.environ.get("IMAGE_WINDOW"):
    x1, y1, x2, y2 = (float(value) * units for value in os.environ["IMAGE_WINDOW"].split())
view.zoom_box(db.DBox(x1 / units, y1 / units, x2 / units, y2 / units))
view.save_image(os.environ["IMAGE_FILE"], size, int(size * (y2 - y1) / (x2 - x1)) + 10)
