# Held nets of the release 1.5 routing session

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()
tech = Tech()
for lef in os.environ["ECO2_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["STAGE_INPUT"])
block = design.getBlock()

with open(os.environ["ECO2_NETS"]) as handle:
    routed = {line.strip().replace("\\", "") for line in handle if line.strip()}
names = {net.getName().replace("\\", "") for net in block.getNets()}
missing = [name for name in routed if name not in names]
if missing:
    sys.exit(f"hold_nets: nets to route are not in the design: {' '.join(sorted(missing))}")

# Read the patches of each net from the DEF, which the wire's path walk leaves out
patches = {}
with open(os.environ["STAGE_INPUT"]) as handle:
    text = handle.read()
nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
for statement in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets_text, re.M | re.S):
    for patch in re.finditer(r"\b(li1|met\d)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT "
                             r"\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)",
                             statement.group(2)):
        layer, x, y, left, bottom, right, top = patch.groups()
        x, y = int(x), int(y)
        patches.setdefault(statement.group(1).replace("\\", ""), []).append(
            (layer, x + int(left), y + int(bottom), x + int(right), y + int(top)))
del text, nets_text
print(f"hold_nets: {sum(len(value) for value in patches.values())} patches on {len(patches)} nets", flush=True)

layers = {layer.getName(): layer for layer in block.getTech().getLayers()}

# Turn every other routed net into a special net with its wires as special wires. The router then
# keeps them as they are and routes around them, where it would otherwise move neighbours and
# clock trunks of a routed design.
path = odb.dbWirePath()
piece = odb.dbWirePathShape()
walker = odb.dbWirePathItr()
held = 0
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getName().replace("\\", "") in routed or wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    strips = {}
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, piece.point.getX(), piece.point.getY(), "NONE")
                shapes += 1
            else:
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                layer = shape.getTechLayer()
                if box[2] - box[0] >= box[3] - box[1]:
                    strips.setdefault((layer.getName(), "x", box[1], box[3]), [layer, []])[1].append((box[0], box[2]))
                else:
                    strips.setdefault((layer.getName(), "y", box[0], box[2]), [layer, []])[1].append((box[1], box[3]))
    for name, left, bottom, right, top in patches.get(net.getName().replace("\\", ""), []):
        layer = layers.get(name)
        if layer is None:
            sys.exit(f"hold_nets: patch of {net.getName()} on an unknown layer {name}")
        odb.dbSBox_create(special, layer, left, bottom, right, top, "NONE")
        shapes += 1
    # Join the pieces that the wire splits at every junction, so that the rules see whole wires
    for (name, axis, low, high), (layer, spans) in strips.items():
        spans.sort()
        joined = [list(spans[0])]
        for begin, end in spans[1:]:
            if begin <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], end)
            else:
                joined.append([begin, end])
        for begin, end in joined:
            if axis == "x":
                odb.dbSBox_create(special, layer, begin, low, end, high, "NONE")
            else:
                odb.dbSBox_create(special, layer, low, begin, high, end, "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
    if held % 20000 == 0:
        print(f"hold_nets: {held} nets held", flush=True)

print(f"hold_nets: {held} nets held with {shapes} special shapes, {len(routed)} nets left to route, "
      f"{time.time() - start:.0f} s")
odb.write_def(block, os.environ["ECO2_SCRATCH_DEF"])
