"""Picture of the ECO'd tile: its cells by first metal, with the cells that the ECO added marked in red.

Usage: picture_eco.py ECO.gds LAYERS.lyp ECO.def RELEASE.def OUT.png WIDTH
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, eco_def, release_def, image, width = sys.argv[1:7]
width = int(width)


def components(path):
    """Instance name to its lower-left corner in DEF units, and the units per um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section, flags=re.M):
        places[name] = (int(x), int(y))
    return places, units


eco, units = components(eco_def)
release, _ = components(release_def)
added = [place for name, place in eco.items() if name not in release and not name.startswith("FILLER")]
if not added:
    sys.exit("picture_eco: the ECO's database has no cell that release 1.0's lacks")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, lyp, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# A mark of 3 um on each new cell, so that one cell shows at this scale.
marks = layout.layer(253, 0)
half = 1.5
for x, y in added:
    cx, cy = x / units, y / units
    top.shapes(marks).insert(db.DBox(cx - half, cy - half, cx + half, cy + half))

shown = {(19, 0): "#c8c8c8", (253, 0): "#e0201c"}
view.clear_layers()
for (number, datatype), color in shown.items():
    props = lay.LayerProperties()
    props.source = f"{number}/{datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    props.visible = True
    view.insert_layer(view.end_layers(), props)

view.max_hier()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(image, width, height)
print(f"{image}: {len(added)} cells added by the ECO marked")
