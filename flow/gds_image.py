# Layout picture of the streamed GDS: signal metals M3 to M7, power straps on M8 and M9 outlined
# M2 is left out because the row rails on it cover the whole core at this scale.
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# ASAP7 layer numbers, datatype 0, lowest first so that upper metals draw on top
metals = [
    ("M3", 30, "#2fb56a"), ("M4", 40, "#d6a32f"), ("M5", 50, "#c8402f"),
    ("M6", 60, "#9b4fd6"), ("M7", 70, "#3fc9c9"), ("M8", 80, "#aaaaaa"), ("M9", 90, "#eeeeee"),
]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
found = 0
for name, number, colour in metals:
    if layout.find_layer(number, 0) is None:
        continue
    found += 1
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if number >= 80 else 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
if found == 0:
    sys.exit(f"gds_image: no metal layer in {gds_file}")

top = view.cellview(0).cell
box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image_file, width, height)
print(f"gds_image: {found} metal layers of {top.name}, {box.width():.2f} x {box.height():.2f} um, {image_file}")
