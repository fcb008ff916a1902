# a GDS that lost the label of the pin op_valid. The views check must fail gds_labels on it.

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.cell("zinnia_vrf")
removed = 0
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(pya.Shapes.STexts)):
        if shape.text_string == "op_valid":
            shape.delete()
            removed += 1
if removed != 1:
    print(f"views_gds_missing_label: {removed} labels op_valid removed, not one")
    sys.exit(1)
layout.write(out)
