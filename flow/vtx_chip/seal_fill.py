import math
import re
import sys
import time

import klayout.db as db
import pya

start = time.time()


def log(message):
    print("seal_fill %5.0f s  %s" % (time.time() - start, message), flush=True)


def fail(message):
    print("seal_fill: error: %s" % message, file=sys.stderr, flush=True)
    sys.exit(1)


# ARGUMENTS
source = globals().get("input")
target = globals().get("output")
if not isinstance(source, str) or not isinstance(target, str):
    fail("usage: klayout -n sg13g2 -zz -r seal_fill.py -rd input=GDS -rd output=GDS [-rd threads=4]")
threads = int(globals().get("threads", 4))

TILE = 200.0  # um, a quarter of the density window
WINDOW = 800.0
WINDOW_STEP = 400.0
SEAL_CLEARANCE = 5.0  # Seal.b asks 4.9 um of Activ
METAL_TARGET = 0.45  # aimed for in every tile

# LAYERS
ACTIV, GATPOLY, TRANS, EDGESEAL, TEXT, BOUNDARY, NO_METAL_FILL = 1, 5, 26, 39, 63, 189, 160
DEVICE_LAYERS = (1, 5, 6, 7, 14, 26, 28, 31, 32, 46)  # Activ to PWell:block
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
DRAWN, MASK, FILLER = 0, 20, 22
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

# global min and max, window min and max, as the kit's density deck has them
LIMITS = {"Activ": (0.35, 0.55, 0.25, 0.65), "GatPoly": (0.15, None, None, None),
          "Metal1": (0.35, 0.60, 0.25, 0.75), "Metal2": (0.35, 0.60, 0.25, 0.75),
          "Metal3": (0.35, 0.60, 0.25, 0.75), "Metal4": (0.35, 0.60, 0.25, 0.75),
          "Metal5": (0.35, 0.60, 0.25, 0.75), "TopMetal1": (0.25, 0.70, None, None),
          "TopMetal2": (0.25, 0.70, None, None)}

# READ
layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail("expected one top cell in %s, found %d" % (source, len(tops)))
top = tops[0]
dbu = layout.dbu
boundary = layout.layer(BOUNDARY, 4)
die = top.dbbox_per_layer(boundary) if not top.shapes(boundary).is_empty() else top.dbbox()
columns = int(round(die.width() / TILE))
rows = int(round(die.height() / TILE))
if abs(columns * TILE - die.width()) > 1e-3 or abs(rows * TILE - die.height()) > 1e-3:
    fail("die %s is not a whole number of %.0f um tiles" % (die, TILE))
log("read %s, top cell %s, die %s" % (source, top.name, die))


def um(value):
    return int(round(value / dbu))


def layers_of(number, datatypes=None):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype != FILLER
            and (datatypes is None or layout.get_info(index).datatype in datatypes)]


def shapes(layers, skip=(), depth=None):
    iterator = db.RecursiveShapeIterator(layout, top, layers)
    if skip:
        iterator.unselect_cells(list(skip))
    if depth is not None:
        iterator.max_depth = depth
    return iterator


die_box = die.to_itype(dbu)

# CELL OUTLINES
# The outlines that the device-layer fill keeps away from are those of cells with device layers.
# The routing's via cells carry none, and counting them made the base layers' fill follow the
# metal: a metal-only change moved six Activ fill squares beside its new vias.
device_layers = [index for number in DEVICE_LAYERS for index in layers_of(number)]
has_devices = {}
cell_outlines = db.Region()
pad_outlines = db.Region()
pad_cells = set()
macros = {}
placements = {}
for instance in top.each_inst():
    cell = instance.cell
    if instance.cell_index not in has_devices:
        has_devices[instance.cell_index] = any(not cell.bbox_per_layer(index).empty() for index in device_layers)
    if has_devices[instance.cell_index]:
        cell_outlines.insert(instance.bbox())
    if cell.name.startswith(PAD_CELLS):
        pad_outlines.insert(instance.bbox())
        pad_cells.add(instance.cell_index)
    elif cell.bbox().area() * dbu ** 2 > 10000.0:
        macros.setdefault(instance.cell_index, []).append(instance)
    else:
        continue
    placements.setdefault(instance.cell_index, []).append(instance.cplx_trans)
pad_outlines.merge()
large_cells = set(placements)
standard_cells = {cell.cell_index() for cell in layout.each_cell()
                  if cell.name.startswith("sg13g2_") and not cell.name.startswith(PAD_CELLS)}
log("%d instances, %d pad and %d macro masters" % (top.child_instances(), len(pad_cells), len(macros)))

# SEAL RING
# The kit's sealring PCell, sized as its sealring.py does, is flattened into the top cell, so that
# the GDS keeps exactly the cells of the database. Its text labels are left out.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("no SG13_dev library; run klayout -n sg13g2 with KLAYOUT_PATH set")
declaration = library.layout().pcell_declaration("sealring")
edge_box = float(declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default.rstrip("u"))
seal = db.Layout()
seal.dbu = dbu
seal_top = seal.create_cell("seal")
variant = seal.add_pcell_variant(library, declaration.id(),
                                 {"w": "%.3fu" % (die.height() - 2 * edge_box),
                                  "l": "%.3fu" % (die.width() - 2 * edge_box)})
seal_top.insert(db.CellInstArray(variant, db.Trans(die_box.left, die_box.bottom)))
seal_top.flatten(True)
seal_ring = db.Region(seal_top.begin_shapes_rec(seal.layer(EDGESEAL, DRAWN)))
fill_area = seal_ring.holes().sized(-um(SEAL_CLEARANCE))
outer = db.Region(die_box.enlarged(um(50.0), um(50.0))) - fill_area

# Nothing of the design may come within the clearance of the ring.
intruders = cell_outlines.overlapping(outer)
for index in layout.layer_indexes():
    if index != boundary and not top.shapes(index).is_empty():
        intruders += db.Region(top.shapes(index)).overlapping(outer)
design = cell_outlines.bbox() + intruders.bbox()
for index in layout.layer_indexes():
    if index != boundary:
        design += top.bbox_per_layer(index)
margin = min(design.left - die_box.left, design.bottom - die_box.bottom,
             die_box.right - design.right, die_box.top - design.top) * dbu
needed = (fill_area.bbox().left - die_box.left) * dbu
if not intruders.is_empty():
    for polygon in list(intruders.each())[:10]:
        print("  inside the seal ring zone: %s" % polygon.bbox().to_dtype(dbu))
    fail("%d shapes or cells lie in the seal ring or within %.1f um of it. The design keeps "
         "%.1f um from the die edge, the ring needs %.1f um on straight edges."
         % (intruders.count(), SEAL_CLEARANCE, margin, needed))
for index in seal.layer_indexes():
    info = seal.get_info(index)
    if info.layer != TEXT and not seal_top.shapes(index).is_empty():
        top.shapes(layout.layer(info.layer, info.datatype)).insert(seal_top.shapes(index))
log("seal ring, ring metal %.1f to %.1f um from the die edge, design at %.1f um"
    % ((seal_ring.bbox().left - die_box.left) * dbu, (seal_ring.holes().bbox().left - die_box.left) * dbu,
       margin))

# PATTERNS
# Arrays on a grid from the die corner. Each shape is centred in its pitch, so that tile edges
# fall in the gaps, and an array given an area keeps to it.
patterns = db.Layout()
patterns.dbu = dbu
pattern_layer = patterns.layer(1, 0)
pattern_cells = {}


def make_pattern(name, width, height, pitch_x, pitch_y, offset_y=None, areas=(None,)):
    offset_x = (pitch_x - width) / 2
    offset_y = (pitch_y - height) / 2 if offset_y is None else offset_y
    unit = patterns.create_cell(name + "_unit")
    unit.shapes(pattern_layer).insert(db.Box(0, 0, um(width), um(height)))
    array = patterns.create_cell(name)
    for area in areas:
        area = area or die
        first_x = math.ceil((area.left - die.left - offset_x) / pitch_x - 1e-6)
        first_y = math.ceil((area.bottom - die.bottom - offset_y) / pitch_y - 1e-6)
        last_x = math.floor((area.right - die.left - offset_x - width) / pitch_x + 1e-6)
        last_y = math.floor((area.top - die.bottom - offset_y - height) / pitch_y + 1e-6)
        if last_x >= first_x and last_y >= first_y:
            origin = db.Trans(um(die.left + offset_x + first_x * pitch_x), um(die.bottom + offset_y + first_y * pitch_y))
            array.insert(db.CellInstArray(unit.cell_index(), origin, db.Vector(um(pitch_x), 0),
                                          db.Vector(0, um(pitch_y)), last_x - first_x + 1, last_y - first_y + 1))
    pattern_cells[name] = array


class TileValues(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def run_tiles(label, inputs, script, border, outputs=("fill",), variables=None):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.tiles(columns, rows)
    processor.tile_origin(die.left, die.bottom)
    processor.tile_border(border, border)
    for name, value in inputs.items():
        processor.input(name, value)
    for name, cell in pattern_cells.items():
        if re.search(r"\b%s\b" % name, script):
            processor.input(name, patterns, cell.cell_index(), pattern_layer)
    regions = [db.Region() for _ in outputs]
    for name, region in zip(outputs, regions):
        processor.output(name, region)
    statistics = TileValues()
    processor.output("statistics", statistics)
    for name, value in (variables or {}).items():
        processor.var(name, value)
    processor.queue(script)
    processor.execute(label)
    return regions, statistics.values


density = {}


# MACRO CONTENTS
# Pads and macros are read once per master rather than in every tile. Their covered area in each
# tile goes into the density estimate, and their shapes on a layer they do not cover themselves
# become obstacles for the fill.
def master_region(index, layers):
    region = db.Region()
    for layer in layers:
        region += db.Region(layout.cell(index).begin_shapes_rec(layer))
    return region.merged()


def tile_areas(layers, masters):
    areas = [0.0] * (columns * rows)
    for index in masters:
        region = master_region(index, layers)
        if region.is_empty():
            continue
        for trans in placements[index]:
            outline = trans * layout.cell(index).bbox()
            inverse = trans.inverted()
            for x in range(max(0, (outline.left - die_box.left) // um(TILE)),
                           min(columns, (outline.right - die_box.left - 1) // um(TILE) + 1)):
                for y in range(max(0, (outline.bottom - die_box.bottom) // um(TILE)),
                               min(rows, (outline.top - die_box.bottom - 1) // um(TILE) + 1)):
                    tile = db.Box(die_box.left + x * um(TILE), die_box.bottom + y * um(TILE),
                                  die_box.left + (x + 1) * um(TILE), die_box.bottom + (y + 1) * um(TILE))
                    areas[x * rows + y] += region.area((inverse * (tile & outline)))
    return areas


def placed_shapes(layers, masters):
    region = db.Region()
    for index in masters:
        shapes_of_master = master_region(index, layers)
        for trans in placements[index]:
            region += shapes_of_master.transformed(trans)
    return region


TILE_INDEX = "to_i((_tile.bbox.left - %d) / %d) * %d + to_i((_tile.bbox.bottom - %d) / %d)" % (
    die_box.left, um(TILE), rows, die_box.bottom, um(TILE))


def insert(name, number, fill, values, column):
    top.shapes(layout.layer(number, FILLER)).insert(fill)
    density[name] = {tile: (value[column], value[column + 1], value[-1]) for tile, value in values.items()}
    log("%s fill %d shapes" % (name, fill.count()))


# ACTIV AND GATPOLY
# No device layer goes over a cell. Fill keeps 1.2 um from each cell outline and top-level device
# shape, which covers AFil.c to AFil.e and GFil.d to GFil.e. The GatPoly island on each Activ
# square stays 0.5 um inside it, so it has no end over the square's edge (GFil.j).
make_pattern("activ_large", 4.58, 4.58, 5.0, 5.0)
make_pattern("activ_small", 1.58, 1.58, 2.0, 2.0)
make_pattern("poly_island", 3.58, 3.58, 5.0, 5.0)
inputs = {"outer": outer, "cells": cell_outlines,
          "devices": shapes([index for number in DEVICE_LAYERS for index in layers_of(number)], depth=0),
          "activ": shapes(layers_of(ACTIV, (DRAWN, MASK)), skip=large_cells),
          "poly": shapes(layers_of(GATPOLY, (DRAWN,)), skip=large_cells)}
variables = {"activ_kept": tile_areas(layers_of(ACTIV, (DRAWN, MASK)), large_cells),
             "poly_kept": tile_areas(layers_of(GATPOLY, (DRAWN,)), large_cells)}
script = """
var inner = _tile.sized(-210);
var blocked = (outer + cells.sized(1200) + devices.sized(1200)).merged;
var free = inner - blocked;
var large = free.is_empty ? free : activ_large.outside(blocked).inside(inner);
var small = free.is_empty ? free : activ_small.outside((blocked + large.sized(420)).merged).inside(inner);
var islands = large.is_empty ? large : poly_island.inside(large);
_output(activ_fill, large + small);
_output(poly_fill, islands);
var index = %s;
_output(statistics, [to_f(activ.area(_tile.bbox)) + activ_kept[index], (large + small).area,
                     to_f(poly.area(_tile.bbox)) + poly_kept[index], islands.area, _tile.bbox.area]);
""" % TILE_INDEX
(activ_fill, poly_fill), values = run_tiles("Activ and GatPoly fill", inputs, script, 10.0,
                                            ("activ_fill", "poly_fill"), variables)
insert("Activ", ACTIV, activ_fill, values, 0)
insert("GatPoly", GATPOLY, poly_fill, values, 2)

# METAL1 BARS
# Bars between the supply rails of the standard-cell rows. Rails lie on row edges whichever way a
# row is flipped, so a bar is centred in its row. Each hardened block with standard cells gets
# bars at its own row phase.
ROW_HEIGHT = 3.78
BAR_HEIGHT = 2.2


def row_phase(cell, transformation):
    for child in cell.each_inst():
        name = child.cell.name
        if name.startswith("sg13g2_") and not name.startswith(PAD_CELLS):
            row = (transformation * child.dcplx_trans) * child.cell.dbbox_per_layer(boundary)
            return ((row.bottom - die.bottom) + (ROW_HEIGHT - BAR_HEIGHT) / 2) % ROW_HEIGHT
    return None


block_areas = {}
for index, instances in macros.items():
    for instance in instances:
        phase = row_phase(instance.cell, instance.dcplx_trans)
        if phase is not None and instance.dcplx_trans.angle % 180 == 0:
            block_areas.setdefault(round(phase, 3), []).append(instance.dbbox())
blocks = db.Region([area.to_itype(dbu) for areas in block_areas.values() for area in areas])
top_phase = row_phase(top, db.DCplxTrans())
log("Metal1 bars at %d row phases" % (len(block_areas) + (top_phase is not None)))

# METALS
# Options from light to dense, of which a tile takes the first that brings it to the target.
# Shapes keep 0.21 um inside their tile, so that the options of neighbouring tiles keep MFil.b.
# A macro that covers the window minimum on a layer by itself gets no fill on that layer.
OPTIONS = ((2.0, 2.5), (3.0, 3.0), (4.0, 4.0), (4.58, 4.58))  # bar length, square size
for bar, size in OPTIONS:
    make_pattern("square_%d" % (100 * size), size, size, 5.0, 5.0)
    if top_phase is not None:
        make_pattern("bar_top_%d" % (100 * bar), bar, BAR_HEIGHT, 5.0, ROW_HEIGHT, top_phase)
    for number, (phase, areas) in enumerate(block_areas.items()):
        make_pattern("bar_block_%d_%d" % (number, 100 * bar), bar, BAR_HEIGHT, 5.0, ROW_HEIGHT, phase, areas)
make_pattern("square_small", 1.5, 1.5, 2.0, 2.0)


def option(step, with_bars):
    bar, size = OPTIONS[step]
    squares = "square_%d.outside(blocked).inside(inner)" % (100 * size)
    if not with_bars:
        return squares
    names = ["bar_block_%d_%d" % (number, 100 * bar) for number in range(len(block_areas))]
    if top_phase is not None:
        names.append("bar_top_%d.outside(blocks)" % (100 * bar))
    bars = "(%s).outside(blocked).inside(inner)" % " + ".join(names)
    return "%s + %s.outside(%s.sized(420))" % (bars, squares, bars)


def fill_metal(name, number, spacing, trans_spacing, margin, options, last):
    drawn = layers_of(number, (DRAWN,))
    everything = layers_of(number)
    full = {index for index in macros
            if master_region(index, drawn).area() >= 0.25 * layout.cell(index).bbox().area()}
    keepout = pad_outlines.dup()
    for index in full:
        for instance in macros[index]:
            keepout.insert(instance.bbox())
    # Pins of the standard cells lie on their drawn shapes and are not read twice.
    inputs = {"outer": outer, "keepout": keepout.sized(um(spacing + 0.03)), "blocks": blocks,
              "metal": shapes(drawn, skip=large_cells),
              "others": shapes([index for index in everything if index not in drawn],
                               skip=large_cells | standard_cells),
              "macro_shapes": placed_shapes(everything, set(macros) - full),
              "macro_drawn": placed_shapes(drawn, set(macros) - full),
              "blocking": shapes(layers_of(TRANS) + layers_of(NO_METAL_FILL))}
    variables = {"kept": tile_areas(drawn, pad_cells | full)}
    short = "present + to_f(result.area) < goal && !free.is_empty"
    lines = ["var inner = _tile.sized(-%d);" % um(margin),
             "var existing = (metal + others + macro_shapes).merged;",
             "var blocked = (outer + keepout + existing.sized(%d) + blocking.sized(%d)).merged;"
             % (um(spacing + 0.03), um(trans_spacing + 0.05)),
             "var present = to_f((metal + macro_drawn).area(_tile.bbox)) + kept[%s];" % TILE_INDEX,
             "var goal = %f * to_f(_tile.bbox.area);" % METAL_TARGET,
             "var free = inner - blocked;",
             "var result = free - free;"]
    # An option is tried once its nominal density would close the gap over the free area.
    for step, (coverage, option) in enumerate(options):
        hint = "true" if step == len(options) - 1 else "%f * to_f(free.area) >= goal - present" % coverage
        lines.append("result = %s && %s ? %s : result;" % (short, hint, option))
    if last:
        lines.append("result = %s ? result + %s : result;" % (short, last))
    lines += ["_output(fill, result);",
              "_output(statistics, [present, result.area, _tile.bbox.area]);"]
    (fill,), values = run_tiles(name + " fill", inputs, "\n".join(lines), 20.0, variables=variables)
    insert(name, number, fill, values, 0)
    log("  kept out of %s" % (", ".join(sorted(layout.cell(index).name for index in full)) or "no macro"))


for name, number in METALS.items():
    with_bars = name == "Metal1" and (top_phase is not None or block_areas)
    fill_metal(name, number, 0.42, 1.0, 0.21,
               [(size * size / 25.0, option(step, with_bars)) for step, (_, size) in enumerate(OPTIONS)],
               "square_small.outside((blocked + result.sized(420)).merged).inside(inner)")

# TOP METALS
# Squares of 6 or 7 um at a pitch of 10 um keep TMnFil.b (3 um) inside and across tiles.
make_pattern("top_light", 6.0, 6.0, 10.0, 10.0)
make_pattern("top_dense", 7.0, 7.0, 10.0, 10.0)
for name, number in TOP_METALS.items():
    fill_metal(name, number, 3.0, 4.9, 1.5, [(0.36, "top_light.outside(blocked).inside(inner)"),
                                             (0.49, "top_dense.outside(blocked).inside(inner)")], None)

# OUTPUT
layout.write(target)
log("wrote %s" % target)

# DENSITY
# An estimate from the tiles, with the windows of the kit's deck. The deck itself judges.
span = int(round(WINDOW / TILE))
step = int(round(WINDOW_STEP / TILE))
log("density after fill: global, lowest and highest window, windows out of range")
for name, tiles in density.items():
    low_global, high_global, low_window, high_window = LIMITS[name]
    total = sum(d + f for d, f, _ in tiles.values()) / sum(a for _, _, a in tiles.values())
    windows = []
    for x in range(0, columns - span + 1, step):
        for y in range(0, rows - span + 1, step):
            parts = [tiles[(x + dx, y + dy)] for dx in range(span) for dy in range(span)]
            windows.append((sum(d + f for d, f, _ in parts) / sum(a for _, _, a in parts),
                            die.left + x * TILE, die.bottom + y * TILE))
    misses = []
    if low_window is not None:
        misses = ["(%.0f, %.0f) %.1f %%" % (x, y, 100 * value) for value, x, y in sorted(windows)
                  if not low_window <= value <= high_window]
    if total < low_global or (high_global is not None and total > high_global):
        misses.insert(0, "global")
    log("  %-9s %5.1f %%  %5.1f %%  %5.1f %%  %s" % (name, 100 * total, 100 * min(windows)[0],
                                                  100 * max(windows)[0], ", ".join(misses) or "none"))
