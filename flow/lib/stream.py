# GDS of the routed block: the DEF's wiring with the kit's cell and SRAM layouts
#
# klayout -zz -r stream.py -rd def=FILE -rd lefs=A:B:C -rd layer_map=FILE
#   -rd gds=A:B:C -rd top=NAME -rd out=FILE.gds
#
# The DEF is read with its LEFs and the kit's layer map, every cell but the
# top and the vias is emptied, and the kit's GDS files then fill them. It
# fails when a cell of the design finds no layout, apart from the SRAM
# bit-cell kit's cells that are empty in the kit itself.

import re
import sys

import pya

# Cells that the kit's SRAM layouts hold empty
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(":")
config.map_file = layer_map
config.read_lef_with_def = False
config.produce_lef_pins = True
config.produce_pins = True
config.produce_labels = True
config.produce_lef_labels = True
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_regions = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit("stream.py: no cell %s in %s" % (top, globals()["def"]))

# Empty the LEF abstracts, keeping the vias that the DEF instantiates
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds.split(":"):
    layout.read(path)

# Copy the top's tree alone, which leaves out the kit cells it doesn't use
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name) and cell.name != top:
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

# Write the library and structure dates as zero, since KLayout stamps them
# with the time of writing and the same database would give other bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print("FLOW gds %s: %d cells" % (out, result.cells()))
