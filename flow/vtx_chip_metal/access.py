import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

environment = os.environ


def fail(message):
    print("spare access: error: %s" % message, file=sys.stderr, flush=True)
    sys.exit(1)


# SPARE OUTPUT ACCESS
# An unused spare output has no net, so the base's router may cover it with other nets' Metal2,
# and a change that holds every other net cannot reach it (metal_r1). This step counts, for each
# spare output, the Via1 places on the cell grid (0.48 um by 0.42 um, the tracks of every routing
# layer) inside the output's Metal1 pin where a Via1's Metal2 pad keeps its spacing from every
# routed net's Metal2. The change step takes no spare with fewer than ACCESS_MIN such places: the
# six outputs that stopped metal_r1 had none.
# The pad (0.29 um square, the cut of 0.19 um with 0.05 um of enclosure) and the spacing
# (0.21 um) are those of the kit's Metal2 design rules.
PAD_HALF = 0.145
SPACING = 0.21
ACCESS_MIN = 1

tech = Tech()
design = Design(tech)
design.readDb(environment["METAL_START_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
pitch_x, pitch_y = int(round(0.48 * dbu)), int(round(0.42 * dbu))
reach = int(round((PAD_HALF + SPACING) * dbu))

spares = [inst for inst in block.getInsts() if re.match(r"^spare_[a-z0-9]+_\d+$", inst.getName())]
if not spares:
    fail("the database has no spare cells")

# The output pins' Metal1 shapes, placed
pins = {}
for inst in spares:
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if not outputs:
        fail("%s has no output" % inst.getName())
    for iterm in outputs:
        mterm = iterm.getMTerm()
        boxes = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                 for layer, rect in iterm.getGeometries() if layer.getName() == "Metal1"]
        if not boxes:
            fail("%s/%s has no Metal1 shape" % (inst.getName(), mterm.getName()))
        pins[(inst.getName(), mterm.getName())] = boxes

# Metal2 of every routed net near a spare: wire shapes, and the Metal2 pads of vias
area = [min(b[0] for v in pins.values() for b in v) - reach, min(b[1] for v in pins.values() for b in v) - reach,
        max(b[2] for v in pins.values() for b in v) + reach, max(b[3] for v in pins.values() for b in v) + reach]
grid = {}
cell = 20 * dbu


def near_pin(x1, y1, x2, y2):
    return x2 >= area[0] and x1 <= area[2] and y2 >= area[1] and y1 <= area[3]


metal2 = 0
technology = tech.getDB().getTech()
for net in block.getNets():
    shapes = []
    wire = net.getWire()
    if wire is not None:
        for name, x1, y1, x2, y2 in wires.shapes(wire):
            if name == "Metal2":
                shapes.append((x1, y1, x2, y2))
            elif name.startswith("via "):
                via = technology.findVia(name[4:]) or block.findVia(name[4:])
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal2":
                        shapes.append((x1 + box.xMin(), y1 + box.yMin(), x1 + box.xMax(), y1 + box.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for cut in via.getBoxes():
                    if cut.getTechLayer() is not None and cut.getTechLayer().getName() == "Metal2":
                        shapes.append((x + cut.xMin(), y + cut.yMin(), x + cut.xMax(), y + cut.yMax()))
            elif box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal2":
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for shape in shapes:
        if not near_pin(*shape):
            continue
        metal2 += 1
        for gx in range(shape[0] // cell, shape[2] // cell + 1):
            for gy in range(shape[1] // cell, shape[3] // cell + 1):
                grid.setdefault((gx, gy), []).append((net.getName(), shape))


def free(x, y, own):
    for gx in range((x - reach) // cell, (x + reach) // cell + 1):
        for gy in range((y - reach) // cell, (y + reach) // cell + 1):
            for name, (x1, y1, x2, y2) in grid.get((gx, gy), ()):
                if name != own and x1 < x + reach and x2 > x - reach and y1 < y + reach and y2 > y - reach:
                    return False
    return True


lines = []
short = 0
for (name, pin), boxes in sorted(pins.items()):
    iterm = block.findInst(name).findITerm(pin)
    own = iterm.getNet().getName() if iterm.getNet() is not None else None
    places = set()
    for x1, y1, x2, y2 in boxes:
        for x in range(-(-x1 // pitch_x) * pitch_x, x2 + 1, pitch_x):
            for y in range(-(-y1 // pitch_y) * pitch_y, y2 + 1, pitch_y):
                if free(x, y, own):
                    places.add((x, y))
    short += len(places) < ACCESS_MIN
    lines.append("%s %s %d" % (name, pin, len(places)))

output = environment["METAL_ACCESS"]
with open(output, "w") as file:
    file.write("# spare output, free Via1 places (generated by flow/vtx_chip_metal/access.py)\n")
    file.write("minimum %d\n" % ACCESS_MIN)
    file.write("\n".join(lines) + "\n")
print("spare access: %d spare outputs, %d with fewer than %d free Via1 places, %d Metal2 shapes read; wrote %s"
      % (len(lines), short, ACCESS_MIN, metal2, output), flush=True)
