import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, image = sys.argv[1:4]
width = int(sys.argv[4])

# MACRO OUTLINES
# The macros have no layout in the kit, so each empty macro cell gets its LEF outline on a layer of
# its own, which the picture fills.
sizes = {}
for lef in os.environ["MACRO_LEFS"].split():
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(found.group(1)), float(found.group(2)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, lyp, True)
layout = view.cellview(index).layout()
outline = layout.layer(255, 0)
for cell in layout.each_cell():
    if cell.name in sizes:
        w, h = sizes[cell.name]
        cell.shapes(outline).insert(db.DBox(0, 0, w, h))

# The partitions get a frame, so that the top's own cells stand apart.
frame = layout.layer(254, 0)
for name in sys.argv[5:]:
    cell = layout.cell(name)
    if cell is not None:
        cell.shapes(frame).insert(db.Box(cell.bbox()))

# LAYERS
# Cells show by their first metal, the partitions' wiring by M4 and the top's by M7. The supply
# straps on M6 and above would cover everything at this scale, so they stay off.
shown = {(19, 0): "#8fb3de", (70, 0): "#e55934", (255, 0): "#3c3c3c", (254, 0): "#000000"}
view.clear_layers()
for (number, datatype), color in shown.items():
    props = lay.LayerProperties()
    props.source = f"{number}/{datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = {(255, 0): 0, (254, 0): 1}.get((number, datatype), 5)
    props.width = 2 if (number, datatype) == (254, 0) else 1
    props.visible = True
    view.insert_layer(view.end_layers(), props)

view.max_hier()
box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(image, width, height)
