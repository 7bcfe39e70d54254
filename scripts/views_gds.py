# ------------------------------------------------------------------------------
# views_gds.py    Hand-off GDS read back against its abstract
# ------------------------------------------------------------------------------

# klayout -zz -rd gds=GDS -rd lef=LEF -r scripts/views_gds.py
# OpenROAD reads no GDS, so the stream is read with KLayout, as the flow
# writes it.

import re

import pya

SRAMS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
BOUNDARY = (235, 4)
LABEL_DATATYPE = 5
METALS = range(67, 73)

with open(lef) as stream:
    abstract = stream.read()
macro = re.search(r"^MACRO (\S+)", abstract, re.M).group(1)
width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", abstract, re.M).groups())
pins = set(re.findall(r"^\s*PIN (\S+)", abstract, re.M))

layout = pya.Layout()
layout.read(gds)
faults = []

# Cells
tops = [cell.name for cell in layout.top_cells()]
print(f"readback: {gds}, {layout.cells()} cells, top cells {', '.join(tops)}")
if tops != [macro]:
    faults.append(f"top cells {tops}, the LEF names {macro}")
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print(f"readback: {len(ghosts)} cells without a layout, {len(empty)} empty cells")
if ghosts or empty:
    faults.append(f"cells without a layout or empty: {(ghosts + empty)[:10]}")
for sram in SRAMS:
    cell = layout.cell(sram)
    if cell is None or cell.is_empty():
        faults.append(f"no layout for {sram}")
    else:
        print(f"readback: {sram}, {cell.child_instances()} child instances")

# Outline
top = layout.cell(macro) or layout.top_cell()
box = top.dbbox()
print(f"readback: bounding box {box.width():.3f} by {box.height():.3f} um, LEF {width:.3f} by {height:.3f} um")
if abs(box.width() - width) > 0.005 or abs(box.height() - height) > 0.005 or box.left != 0 or box.bottom != 0:
    faults.append("bounding box differs from the LEF size")
boundary = pya.Region(top.shapes(layout.layer(*BOUNDARY)))
area = boundary.area() * layout.dbu ** 2
print(f"readback: boundary {area:.0f} um2 in {boundary.count()} polygons, {100 * area / (width * height):.1f}% of the LEF box")

# Pin labels
labels = set()
for metal in METALS:
    for shape in top.shapes(layout.layer(metal, LABEL_DATATYPE)).each(pya.Shapes.STexts):
        labels.add(shape.text_string)
print(f"readback: {len(labels)} pin labels, {len(pins)} LEF pins")
if labels != pins:
    faults.append(f"labels without a pin {sorted(labels - pins)[:5]}, pins without a label {sorted(pins - labels)[:5]}")

# Abstract geometry against the outline
# The notch is the part of the LEF's box outside the boundary polygon. No
# obstruction or pin of the abstract may reach into it, or the FFT and the
# chip grid cannot use it.
shapes = []
owner = None
layer = None
for line in abstract.splitlines():
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "PIN":
        owner = f"pin {words[1]}"
    elif words[0] == "OBS":
        owner = "obstruction"
    elif words[0] == "LAYER" and owner:
        layer = words[1]
    elif words[0] == "RECT" and owner and len(words) == 5:
        left, bottom, right, top = (round(float(value) / layout.dbu) for value in words[1:])
        shapes.append((owner, layer, pya.Box(left, bottom, right, top)))
    elif words[0] in ("RECT", "POLYGON", "VIA") and owner:
        faults.append(f"geometry not read: {line.strip()}")

notch = pya.Region(pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))) - boundary
notch_area = notch.area() * layout.dbu ** 2
print(f"readback: notch {notch_area:.0f} um2 in {notch.count()} polygons, {100 * notch_area / (width * height):.1f}% of the LEF box")
if boundary.is_empty():
    faults.append("no boundary polygon, so the notch is unknown")

coverage = {}
intruders = []
for owner, layer, box in shapes:
    inside = (pya.Region(box) & notch).area() * layout.dbu ** 2
    if inside > 0:
        intruders.append(f"{owner} on {layer} ({inside:.2f} um2)")
    if owner == "obstruction":
        coverage.setdefault(layer, pya.Region()).insert(box)
obstruction_count = sum(1 for owner, layer, box in shapes if owner == "obstruction")
pin_count = len(shapes) - obstruction_count
print(f"readback: {obstruction_count} obstruction and {pin_count} pin rectangles, {len(intruders)} reach into the notch")
groups = {}
for layer, region in coverage.items():
    region.merge()
    outline_share = 100 * (region & boundary).area() / boundary.area() if not boundary.is_empty() else 0.0
    in_notch = (region & notch).area() * layout.dbu ** 2
    groups.setdefault((outline_share, in_notch), []).append(layer)
for (outline_share, in_notch), layers in groups.items():
    print(f"readback: obstructions on {', '.join(layers)} cover {outline_share:.1f}% of the boundary, {in_notch:.0f} um2 of the notch")
if not coverage:
    faults.append("no obstruction in the LEF")
if intruders:
    faults.append(f"{len(intruders)} rectangles in the notch: {'; '.join(intruders[:5])}")

if faults:
    raise RuntimeError("readback: " + "; ".join(faults))
