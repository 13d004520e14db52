# Picture of the release 1.5 edit

import os
import re

import klayout.db as db
import klayout.lay as lay

# Cell sizes from LEF
sizes = {}
for path in [os.environ["SC_LEF"]] + os.environ["MACRO_LEF_FILES"].split():
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

# Spares that the edit uses and the nets it routes
used = set()
routed = set()
for line in open(os.environ["ECO2_EDIT"]):
    fields = line.rstrip("\n").split("\t")
    if line.startswith("#") or len(fields) != 6:
        continue
    if fields[0].startswith("spare_"):
        used.add(fields[0])
    for net in fields[4:]:
        if net != "-" and not net.endswith("_lo"):
            routed.add(net)

text = open(os.environ["STAGE_INPUT"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("edit")
kinds = {"cells": "#d5dbe5", "sram": "#f2d3a2", "met1": "#1f77b4", "met2": "#2ca02c", "met3": "#9467bd",
         "met4": "#8c564b", "spare": "#e8c547", "used": "#c0392b"}
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}

# Draw the cells, the spares and the used spares
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for name, cell, x, y, orient in placed.findall(components):
    if "__fill_" in cell or "__decap" in cell or "__tap" in cell:
        continue
    width, height = (round(value * units) for value in sizes.get(cell, (0, 0)))
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if name in used:
        kind = "used"
        mark = int(1.5 * units)
        box = db.Box(box.left - mark, box.bottom - mark, box.right + mark, box.top + mark)
    elif name.startswith("spare_"):
        kind = "spare"
    else:
        kind = "sram" if cell == os.environ["SRAM_NAME"] else "cells"
    top.shapes(layers[kind]).insert(box)

# Draw the wires of the routed nets, widened so that they show at this scale
half = int(float(os.environ.get("WIRE_UM", "0.3")) * units)
segment = re.compile(r"(met[1-4])\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)")
drawn = 0
for statement in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
    if statement.group(1).replace("\\", "") not in routed:
        continue
    for layer, x1, y1, x2, y2 in segment.findall(statement.group(2)):
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        top.shapes(layers[layer]).insert(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                                max(x1, x2) + half, max(y1, y2) + half))
        drawn += 1
print(f"image_edit: {len(used)} used spares, {len(routed)} nets, {drawn} wire segments")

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

size = int(os.environ["IMAGE_SIZE"])
x1, y1, x2, y2 = (float(value) for value in os.environ["IMAGE_WINDOW"].split())
view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(os.environ["IMAGE_FILE"], size, int(size * (y2 - y1) / (x2 - x1)))
