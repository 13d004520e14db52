# GDS merge

import os

import klayout.db as db

# Read the DEF with the layer map of the platform, taking each cell's layout from the kit.
# The reader looks for relative paths beside the DEF, so every path is made absolute.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEF_FILES"].split()
layouts = [os.environ["CELL_GDS"]] + os.environ["MACRO_GDS"].split()
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.macro_layout_files = [os.path.abspath(path) for path in layouts]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
print("merge: reading", os.environ["STAGE_INPUT"], flush=True)
layout.read(os.environ["STAGE_INPUT"], options)
top = layout.top_cell()

# Replace the SRAM's LEF view by its layout, which the DEF reader leaves out for a block
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in os.environ["MACRO_GDS"].split():
    print("merge: reading", path, flush=True)
    layout.read(os.path.abspath(path), replace)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that every cell that the DEF places has its drawn layout, on li1 or met1 or inside
# its children, and not only the pins and outline of its LEF
drawn = [layout.find_layer(number, 20) for number in (67, 68)]
drawn = [index for index in drawn if index is not None]
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in drawn):
        missing.append(cell.name)
if missing:
    raise SystemExit("merge: %d cells have no layout, such as %s" % (len(missing), ", ".join(missing[:5])))

# Copy the top's pin shapes to the drawing layer, since the routing ends on them
copied = 0
for number in range(67, 73):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
print("merge: %d pin shapes copied to the drawing layers" % copied, flush=True)

layout.write(os.environ["GDS_FILE"])
print("merge: wrote %s, %d cells" % (os.environ["GDS_FILE"], layout.cells()), flush=True)
