# Draws a test layout of the strict antenna check (tests/antenna/strict_antenna_test.py).
# Run by KLayout: klayout -b -r draw_case.py -rd case=joined_high|joined_low|below_limit -rd out=FILE.gds
# Layers are those of the kit's antenna deck (GDS layer/datatype).

import pya

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(*layer)).insert(pya.DBox(x0, y0, x1, y1))


# The gate: 0.5 um of poly across 1 um of Activ, the poly running on to a contact
box(ACTIV, 0.0, 0.0, 2.0, 1.0)
box(GATPOLY, 0.75, -0.3, 1.25, 2.0)
box(CONT, 0.92, 1.5, 1.08, 1.66)
box(METAL1, 0.8, 1.4, 1.2, 1.8)
box(VIA1, 0.91, 1.51, 1.09, 1.69)
# A Metal2 plate of 200 um2, a ratio of 400 against 0.5 um2 of gate, or in
# 'below_limit' of 75 um2 and 10 um2 of Metal2 beside the diffusion below,
# a ratio of 150
if case == "below_limit":  # noqa: F821 (set by KLayout's -rd)
    box(METAL2, 0.0, 1.3, 7.5, 11.3)
    box(METAL2, 7.5, 10.0, 10.8, 11.3)
else:
    box(METAL2, 0.0, 1.3, 20.0, 11.3)

# The diffusion of 1 um2 with its contact and Metal1, 10 um away
box(ACTIV, 10.0, 20.0, 11.0, 21.0)
box(CONT, 10.42, 20.42, 10.58, 20.58)
box(METAL1, 10.3, 20.3, 10.7, 20.7)
if case in ("joined_high", "below_limit"):  # noqa: F821
    # joined to the plate only by Metal3
    box(VIA1, 10.41, 20.41, 10.59, 20.59)
    box(METAL2, 10.2, 20.2, 10.8, 20.8)
    box(VIA2, 10.41, 20.41, 10.59, 20.59)
    box(METAL3, 10.2, 10.0, 10.8, 20.8)
    box(VIA2, 10.41, 10.41, 10.59, 10.59)
elif case == "joined_low":  # noqa: F821
    # joined to the gate's Metal1
    box(METAL1, 1.0, 1.4, 10.7, 1.8)
    box(METAL1, 10.3, 1.4, 10.7, 20.7)
else:
    raise ValueError(f"unknown case {case}")  # noqa: F821

layout.write(out)  # noqa: F821
