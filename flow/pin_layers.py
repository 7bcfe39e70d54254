# ------------------------------------------------------------------------------
# pin_layers.py    Copy of pin shapes onto drawing layers
# ------------------------------------------------------------------------------

# The stream has its pins on datatype 16 only, and the DRC deck reads metal from
# datatype 20, so every pin shape of the top cell is copied there.

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer not in (67, 68, 69, 70, 71, 72):
        continue
    target = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(target).insert(shapes)

layout.write(gds)
print(f"copied {copied} pin shapes to datatype 20")
