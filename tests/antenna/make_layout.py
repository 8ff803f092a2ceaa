#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2"
CELL = "sg13g2_inv_1"
PIN = "A"
VIA_SIZE = 0.19
WIRE_WIDTH = 0.3


def drawing_layers(map_path):
    layers = {}
    for line in map_path.read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or len(fields) != 4:
            continue
        name, purposes, number, datatype = fields
        if {"NET", "VIA"} & set(purposes.split(",")):
            layers.setdefault(name, (int(number), int(datatype)))
    return layers


def pin_rect(lef_path, cell, pin):
    in_macro = in_pin = False
    layer = None
    for line in lef_path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:2] == ["MACRO", cell]:
            in_macro = True
        elif in_macro and words[:2] == ["PIN", pin]:
            in_pin = True
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"] and layer == "Metal1":
            return db.DBox(*[float(word) for word in words[1:5]])
        elif in_macro and words[:2] == ["END", cell]:
            break
    sys.exit(f"make_layout: no Metal1 RECT for pin {pin} of {cell} in {lef_path}")


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--length", type=float, required=True, help="Metal2 wire length in um")
parser.add_argument("--top", default="antenna_wire")
args = parser.parse_args()

layers = drawing_layers(PLATFORM / "sg13g2.map")
for name in ("Metal1", "Via1", "Metal2"):
    if name not in layers:
        sys.exit(f"make_layout: {name} missing from {PLATFORM / 'sg13g2.map'}")
pin = pin_rect(PLATFORM / "lef" / "sg13g2_stdcell.lef", CELL, PIN)

layout = db.Layout()
layout.read(str(PLATFORM / "gds" / "sg13g2_stdcell.gds"))
cell = layout.cell(CELL)
if cell is None:
    sys.exit(f"make_layout: {CELL} not in the standard-cell GDS")
metal1 = layout.layer(*layers["Metal1"])
via1 = layout.layer(*layers["Via1"])
metal2 = layout.layer(*layers["Metal2"])

# The via is placed from the LEF pin, so the GDS must have Metal1 under that rectangle.
covered = db.Region(cell.begin_shapes_rec(metal1)) & db.Region(pin.to_itype(layout.dbu))
if covered.area() * layout.dbu ** 2 < pin.area() * 0.999:
    sys.exit(f"make_layout: LEF pin {PIN} {pin} is not on the cell's Metal1 in the GDS")

# WIRE ON THE INPUT PIN
top = layout.create_cell(args.top)
top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans()))
centre = pin.center()
half = VIA_SIZE / 2
top.shapes(via1).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
top.shapes(metal2).insert(db.DBox(centre.x - WIRE_WIDTH / 2, centre.y - WIRE_WIDTH / 2,
                                  centre.x + args.length, centre.y + WIRE_WIDTH / 2))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(args.gds, options)
wire_area = WIRE_WIDTH * (args.length + WIRE_WIDTH / 2)
print(f"{args.gds}: {CELL} pin {PIN} at ({centre.x:.3f}, {centre.y:.3f}) um, "
      f"Metal2 {layers['Metal2']} wire {args.length:g} um long, {wire_area:.2f} um2")
