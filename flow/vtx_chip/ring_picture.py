"""Picture of the core ring's south-west corner on TopMetal1 and TopMetal2, from a chip GDS.

    $PYTHON_EXE flow/vtx_chip/ring_picture.py GDS PNG [X0 Y0 X1 Y1]

The window is in um (default 300 300 420 420: the pad row's inner edge at 320, both ring
loops and the core's corner). TopMetal2 is drawn blue and hatched, TopMetal1 red and hollow,
TopVia2 black.
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
x0, y0, x1, y1 = (float(value) for value in (sys.argv[3:7] if len(sys.argv) >= 7 else (300, 300, 420, 420)))

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
# layer, datatype: name, colour, stipple (0 solid, 1 hollow, 5 light hatch)
for (layer, datatype), (name, colour, stipple) in {
    (126, 0): ("TopMetal1", 0xd02020, 1),
    (134, 0): ("TopMetal2", 0x2050d0, 5),
    (133, 0): ("TopVia2", 0x000000, 0),
}.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = stipple
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(png, 700, 700)
print(f"{png}: {gds} from ({x0}, {y0}) to ({x1}, {y1}) um")
