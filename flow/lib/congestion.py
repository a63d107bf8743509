# Routing usage map of a routed DEF
#
# klayout -zz -r congestion.py -rd def=FILE -rd lefs=A:B:C -rd csv=FILE -rd out=FILE.png [-rd width=PIXELS]
#
# For each tile of 20 um and each signal layer, the length of signal wire
# over the track length that the tile holds. A tile is coloured by its
# highest layer: white below 50%, pale yellow to 70%, orange to 90%, red to
# 100% and black above. Macros are drawn as outlines.

import math

import pya

width = int(globals().get("width", "1600"))
tile = 20.0
layers = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
vertical = {"Metal2", "Metal4"}
bins = [
    (0.5, 0.7, 0xfff2b0),
    (0.7, 0.9, 0xffb040),
    (0.9, 1.0, 0xe02020),
    (1.0, 1e9, 0x000000),
]

# Read signal routing apart from the supply wiring
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(":")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_via_geometry = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
box = top.dbbox()
columns = int(math.ceil(box.right / tile))
rows = int(math.ceil(box.top / tile))

# Add up the wire length in each tile along the layer's direction
usage = {}
wires = 0
for name, pitch in layers.items():
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        raise SystemExit("congestion.py: no %s wiring in %s" % (name, globals()["def"]))
    grid = [[0.0] * rows for _ in range(columns)]
    region = pya.Region(top.begin_shapes_rec(index))
    for polygon in region.each():
        shape = polygon.bbox().to_dtype(layout.dbu)
        for i in range(max(0, int(shape.left // tile)), min(columns, int(shape.right // tile) + 1)):
            for j in range(max(0, int(shape.bottom // tile)), min(rows, int(shape.top // tile) + 1)):
                part = shape & pya.DBox(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile)
                if part.empty():
                    continue
                length = part.height() if name in vertical else part.width()
                across = part.width() if name in vertical else part.height()
                # a wider shape (a via landing, a jog) counts as the tracks it covers
                grid[i][j] += length * max(1.0, across / pitch)
        wires += 1
    tracks = tile / pitch
    usage[name] = [[grid[i][j] / (tracks * tile) for j in range(rows)] for i in range(columns)]
if wires == 0:
    raise SystemExit("congestion.py: no signal wiring in %s" % globals()["def"])

# Write the map and its summary
highest = 0.0
over = {0.7: 0, 0.9: 0}
result = pya.Layout()
result.dbu = 0.001
cell = result.create_cell("map")
shapes = [result.layer(pya.LayerInfo(100 + index, 0)) for index in range(len(bins))]
with open(csv, "w") as file:
    file.write("x0_um,y0_um,x1_um,y1_um,ratio,layer\n")
    for i in range(columns):
        for j in range(rows):
            ratio, name = max((usage[layer][i][j], layer) for layer in layers)
            highest = max(highest, ratio)
            for limit in over:
                if ratio > limit:
                    over[limit] += 1
            file.write("%.1f,%.1f,%.1f,%.1f,%.3f,%s\n" % (i * tile, j * tile, (i + 1) * tile, (j + 1) * tile, ratio, name))
            for index, (low, high, _) in enumerate(bins):
                if low <= ratio < high:
                    cell.shapes(shapes[index]).insert(pya.DBox(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile))
print("FLOW wire_usage_highest %.2f" % highest)
for limit, count in over.items():
    print("FLOW wire_usage_tiles_over_%d %d of %d" % (round(limit * 100), count, columns * rows))

# Draw the map with the die and the macros
frame = result.layer(pya.LayerInfo(99, 0))
macros = result.layer(pya.LayerInfo(98, 0))
cell.shapes(frame).insert(box)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        cell.shapes(macros).insert(instance.dbbox())
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(result, False)
view.clear_layers()
for source, fill, frame_colour, dither in (("99/0", 0xffffff, 0x000000, 1), ("98/0", 0xffffff, 0x4060a0, 1)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
for index, (_, _, colour) in enumerate(bins):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (100 + index)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.update_content()
view.zoom_box(box)
view.save_image(out, width, int(width * box.height() / box.width()))
print("FLOW picture", out)
