import sys

import klayout.db as db

# Every layer below Metal1's routing and above Metal5's is compared, cell by cell: each cell's own
# shapes, and the places of the cells under it that carry such layers. Metal1 to Metal5 and Via1
# to Via4, fill included, are left to the change.
ROUTING = {8, 19, 10, 29, 30, 49, 50, 66, 67}


def fail(message):
    print("base layers: error: %s" % message, file=sys.stderr, flush=True)
    sys.exit(1)


before_path = globals().get("before")
after_path = globals().get("after")
if not isinstance(before_path, str) or not isinstance(after_path, str):
    fail("usage: klayout -b -r base_layers.py -rd before=GDS -rd after=GDS")

layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail("%s has %d top cells" % (path, len(layout.top_cells())))
    layouts.append(layout)
before, after = layouts

infos = {}
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in ROUTING:
            infos[(info.layer, info.datatype)] = info


def layer(layout, key):
    index = layout.find_layer(infos[key])
    return index


def own_shapes(layout, cell, key):
    index = layer(layout, key)
    return db.Region() if index is None else db.Region(cell.shapes(index))


carriers = {}


def carries_base(layout, cell):
    key = (id(layout), cell.cell_index())
    if key not in carriers:
        carriers[key] = any(layer(layout, info) is not None and not cell.bbox_per_layer(layer(layout, info)).empty()
                            for info in infos)
    return carriers[key]


def placements(layout, cell):
    found = []
    for instance in cell.each_inst():
        if carries_base(layout, instance.cell):
            found.append("%s %s %s %s %d %d" % (instance.cell.name, instance.cplx_trans, instance.a, instance.b,
                                                 instance.na, instance.nb))
    return sorted(found)


# CELLS
differences = []
checked = 0
for cell in before.each_cell():
    other = after.cell(cell.name)
    if not carries_base(before, cell):
        continue
    if other is None:
        differences.append("cell %s is gone" % cell.name)
        continue
    checked += 1
    for key in infos:
        count = (own_shapes(before, cell, key) ^ own_shapes(after, other, key)).count()
        if count:
            differences.append("cell %s, layer %d/%d: %d shapes differ" % (cell.name, key[0], key[1], count))
    if placements(before, cell) != placements(after, other):
        differences.append("cell %s: the cells placed in it differ" % cell.name)
for cell in after.each_cell():
    if before.cell(cell.name) is None and carries_base(after, cell):
        differences.append("cell %s is new" % cell.name)

print("base layers: %d layers compared in %d cells, %s and %s" % (len(infos), checked, before_path, after_path))
for line in differences[:20]:
    print("  " + line)
if differences:
    fail("%d differences" % len(differences))
print("base layers: identical")
