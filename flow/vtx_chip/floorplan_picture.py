import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

# READ
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
# Macro obstructions are read only to give the macros their extent.
for switch in ("produce_pins", "produce_labels", "produce_via_geometry", "produce_lef_pins", "produce_regions"):
    setattr(config, switch, False)
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# STYLE
# name: colour, frame width, stipple (0 solid, 1 hollow, 4 and 8 hatched, 5 light hatch)
styles = {
    "OUTLINE": (0x808080, 1, 1),
    "BLOCKAGE": (0xb0b000, 1, 5),
    "PAD": (0xd08030, 1, 0),
    "CELL": (0x404040, 0, 0),
    "SRAM": (0x3070e0, 2, 4),
    "LANE": (0x30a050, 2, 8),
    "Metal5": (0x9050c0, 0, 0),
    "TopMetal1": (0xe05050, 0, 0),
    "TopMetal2": (0xf0a0a0, 0, 0),
}

# FLAT COPY
# Only the shapes drawn below are copied, so the picture carries no cell frames or names.
layout = db.Layout()
layout.dbu = source.dbu
picture = layout.create_cell("floorplan")
for layer in source.layer_indexes():
    name = source.get_info(layer).name
    if name not in styles:
        continue
    target = layout.layer(db.LayerInfo(name))
    picture.shapes(target).insert(db.Region(top.begin_shapes_rec(layer)))

# MACROS
# The reader leaves LEF macros empty, so their outlines come from the sizes in the LEF files.
sizes = {}
for lef_file in lef_files:
    text = open(lef_file).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = db.DBox(0, 0, float(width), float(height))
# Placed standard cells are drawn too, and unplaced ones (at the origin) are left out.
kinds = {"RM_IHPSG13": "SRAM", "vtx_lane": "LANE", "sg13g2_IOPad": "PAD", "bondpad": "PAD",
         "sg13g2_Filler": None, "sg13g2_Corner": None, "sg13g2_": "CELL"}
for instance in top.each_inst():
    name = instance.cell.name
    kind = next((kind for prefix, kind in kinds.items() if name.startswith(prefix)), None)
    if kind is None or name not in sizes or instance.dcplx_trans.disp == db.DVector():
        continue
    box = sizes[name].transformed(instance.dcplx_trans)
    picture.shapes(layout.layer(db.LayerInfo(kind))).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for layer in layout.layer_indexes():
    name = layout.get_info(layer).name
    if name not in styles:
        continue
    color, width, pattern = styles[name]
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.source_cellview = index
    node.fill_color = color
    node.frame_color = color
    node.width = width
    node.dither_pattern = pattern
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 800)
