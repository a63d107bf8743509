# Layout picture from a DEF
#
# klayout -zz -r picture.py -rd def=FILE -rd lefs=A:B:C -rd out=FILE.png [-rd width=PIXELS] [-rd area=X0:Y0:X1:Y1]

import pya

width = int(globals().get("width", "1600"))

# Read the placed design with cell outlines only
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(":")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Sort placed instances into macros and standard cells, leaving out vias
macros = layout.layer(pya.LayerInfo(1000, 0, "macros"))
cells = layout.layer(pya.LayerInfo(1001, 0, "cells"))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        top.shapes(macros).insert(instance.dbbox())
    elif name.startswith("sg13g2_"):
        top.shapes(cells).insert(instance.dbbox())

# Draw the die, macros, cells, Metal5 and TopMetal1 straps and pins
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

def add_layer(name, source, colour, dither, frame=None):
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name == source:
            source = "%d/%d" % (info.layer, info.datatype)
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = source
    node.fill_color = colour
    node.frame_color = frame if frame is not None else colour
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)

add_layer("die", "OUTLINE", 0xffffff, 1, 0x000000)
add_layer("macros", "1000/0", 0xb8c8e8, 0, 0x4060a0)
add_layer("cells", "1001/0", 0x707070, 0)
if globals().get("routed"):
    # Signal wiring in light colours over the cells
    for layer, colour in (("Metal2", 0x80c0ff), ("Metal3", 0x80e080), ("Metal4", 0xffc080), ("Metal5", 0xff80c0)):
        add_layer(layer.lower(), layer, colour, 0)
add_layer("metal5", "Metal5", 0xa040c0, 0)
add_layer("topmetal1", "TopMetal1", 0xe0a030, 0)
for layer in ("Metal2.PIN", "Metal3.PIN", "Metal4.PIN", "Metal5.PIN"):
    add_layer(layer, layer, 0xd02020, 0)

view.min_hier_levels = 0
view.max_hier_levels = 1
view.update_content()
box = top.dbbox()
if "area" in globals():
    box = pya.DBox(*(float(value) for value in globals()["area"].split(":")))
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, width, height)
print("FLOW picture", out)
