# Pin shapes, labels and layer extents of the block's GDS
#
# klayout -zz -r gds_pins.py -rd gds=FILE -rd layer_map=FILE -rd top=NAME -rd out=FILE

import sys

import pya

# Layers by GDS number from the kit's map: drawing, pin, label and outline
drawing = {}
pin_layers = {}
label_layers = {}
outline = None
with open(layer_map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purposes, number, datatype = fields
        key = (int(number), int(datatype))
        if name == "NAME" and purposes.endswith("/PIN"):
            label_layers[key] = purposes.split("/")[0]
        elif name == "DIEAREA":
            outline = key
        elif purposes == "PIN,LEFPIN":
            pin_layers[key] = name
        elif "NET" in purposes.split(","):
            drawing[key] = name
if not pin_layers or not label_layers or outline is None:
    sys.exit("gds_pins.py: %s gives no pin, label or outline layer" % layer_map)

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    sys.exit("gds_pins.py: no cell %s in %s" % (top, gds))
unit = layout.dbu
lines = ["# GDS pins of %s from %s" % (top, gds)]

# Write the outline, then each pin shape with the name that it carries
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    shapes = cell.shapes(index)
    if key == outline:
        for shape in shapes.each():
            box = shape.bbox().to_dtype(unit)
            lines.append("outline %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))
    elif key in pin_layers:
        for shape in shapes.each():
            names = [value for name, value in layout.properties(shape.prop_id) if name == 1]
            if not shape.is_box() or len(names) != 1:
                sys.exit("gds_pins.py: a %s pin shape at %s is not one named box"
                         % (pin_layers[key], shape.bbox().to_dtype(unit)))
            box = shape.bbox().to_dtype(unit)
            lines.append("pin %s %s %.3f %.3f %.3f %.3f"
                         % (pin_layers[key], names[0], box.left, box.bottom, box.right, box.top))
    elif key in label_layers:
        for shape in shapes.each():
            if shape.is_text():
                text = shape.dtext
                lines.append("label %s %s %.3f %.3f" % (label_layers[key], text.string, text.x, text.y))

# Write each routing layer's extent over the whole hierarchy
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key in drawing and not cell.bbox(index).empty():
        box = cell.bbox(index).to_dtype(unit)
        lines.append("extent %s %.3f %.3f %.3f %.3f" % (drawing[key], box.left, box.bottom, box.right, box.top))

with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("readback: %d pin shapes, %d labels, %d layer extents of %s written to %s"
      % (sum(line.startswith("pin ") for line in lines), sum(line.startswith("label ") for line in lines),
         sum(line.startswith("extent ") for line in lines), gds, out))
