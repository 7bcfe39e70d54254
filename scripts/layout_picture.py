# ------------------------------------------------------------------------------
# layout_picture.py    PNG of a layout, with router markers on top
# ------------------------------------------------------------------------------

# klayout -zz -rd layout=FILE [-rd tech=LYT] [-rd markers=RPT] -rd out=PNG
#   [-rd width=PIXELS] -r scripts/layout_picture.py
# A DEF needs the run-time layer file that final.tcl writes. Markers are read
# from an OpenROAD congestion or DRC report and drawn in red.

import os
import re

import pya

tech_file = globals().get("tech", "")
marker_file = globals().get("markers", "")
pixels = int(globals().get("width", "900"))

options = pya.LoadLayoutOptions()
if tech_file:
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/sky130hd.lyp"))

if marker_file:
    cell_view = view.cellview(0)
    target = cell_view.layout()
    marker_layer = target.layer(pya.LayerInfo(999, 0, "markers"))
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    count = 0
    with open(marker_file) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                cell_view.cell.shapes(marker_layer).insert(pya.DBox(x0, y0, x1, y1).enlarged(4.0, 4.0))
                count += 1
    marker = pya.LayerPropertiesNode()
    marker.source = "999/0@1"
    marker.fill_color = 0xFF0000
    marker.frame_color = 0xFF0000
    marker.dither_pattern = 0
    view.insert_layer(view.end_layers(), marker)
    print(f"{count} markers")

box = view.cellview(0).cell.dbbox()
height = int(pixels * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, pixels, height)
print(f"wrote {out}")
