# Layout picture

import os
import re

import klayout.db as db
import klayout.lay as lay

# Read cell sizes from LEF and placed instances, blockages and pins from the DEF
sizes = {}
lefs = [os.environ["SC_LEF"]] + os.environ["MACRO_LEF_FILES"].split()
for path in lefs:
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

text = open(os.environ["STAGE_INPUT"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(os.environ.get("DESIGN_NAME", "top"))
kinds = {"taps": "#c8d0dc", "cells": "#2a5db0", "sram": "#e39a2d", "keep-out": "#c0392b",
         "pins": "#1e8449", "die": "#000000", "congestion": "#ff00ff", "marked": "#f1c40f"}
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}

# Draw each instance as a box: taps, standard cells and SRAMs apart, and no fill
# Instances whose names start with IMAGE_MARK are drawn on top, grown to stay visible
marked = os.environ.get("IMAGE_MARK")
marks = []
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    name, cell, x, y, orient = match.groups()
    if "__fill_" in cell:
        continue
    width, height = (round(value * units) for value in sizes.get(cell, (0, 0)))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if marked and name.startswith(marked):
        marks.append(box.enlarged(3 * units))
        continue
    kind = "sram" if cell == os.environ["SRAM_NAME"] else "taps" if "tapvpwrvgnd" in cell else "cells"
    top.shapes(layers[kind]).insert(box)
for box in marks:
    top.shapes(layers["marked"]).insert(box)

if blockages:
    for rect in re.findall(r"PLACEMENT\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(1)):
        top.shapes(layers["keep-out"]).insert(db.Box(*(int(value) for value in rect)))

# Mark each pin with a square large enough to see
mark = 8 * units
for x, y in re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", pins):
    top.shapes(layers["pins"]).insert(db.Box(int(x) - mark, int(y) - mark, int(x) + mark, int(y) + mark))

# Mark the global routing cells over capacity, from the router's congestion report
if os.environ.get("CONGESTION_FILE"):
    report = open(os.environ["CONGESTION_FILE"]).read()
    for box in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
        x1, y1, x2, y2 = (round(float(value) * units) for value in box)
        top.shapes(layers["congestion"]).insert(db.Box(x1, y1, x2, y2).enlarged(2 * units))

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
    node.dither_pattern = 5 if kind == "keep-out" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Show a window in microns where one is given, else the whole die
size = int(os.environ["IMAGE_SIZE"])
if os.environ.get("IMAGE_WINDOW"):
    x1, y1, x2, y2 = (float(value) * units for value in os.environ["IMAGE_WINDOW"].split())
    view.zoom_box(db.DBox(x1 / units, y1 / units, x2 / units, y2 / units))
else:
    view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], size, int(size * (y2 - y1) / (x2 - x1)) + 10)
