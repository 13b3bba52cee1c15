# Layout picture from the boxes that layout_boxes.tcl writes: cells, macros and pins, and the
# global router's overflowing cells when a congestion report is given as a fourth argument ("-" for
# none). A fifth argument "zoom" frames the main group of an ECO's new cells: those within 40 um of
# their median, with 10 um around them.
import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
congestion_file = sys.argv[4] if len(sys.argv) > 4 and sys.argv[4] != "-" else None
zoom = len(sys.argv) > 5 and sys.argv[5] == "zoom"

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
kinds = ("die", "cell", "macro", "pin", "overflow", "new")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds)}
counts = dict.fromkeys(kinds, 0)
with open(boxes_file) as boxes:
    for number, line in enumerate(boxes, 1):
        words = line.split()
        if len(words) != 5 or words[0] not in layers:
            sys.exit(f"layout_image: {boxes_file}:{number}: cannot read '{line.strip()}'")
        kind = words[0]
        x0, y0, x1, y1 = (int(word) for word in words[1:])
        box = db.Box(x0, y0, x1, y1)
        if kind == "pin":
            box = box.enlarged(400, 400)
        canvas.shapes(layers[kind]).insert(box)
        counts[kind] += 1
# Overflowing global-route cells
if congestion_file:
    report = open(congestion_file).read()
    found = re.findall(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if report.count("violation type:") != len(found):
        sys.exit(f"layout_image: {congestion_file}: read {len(found)} of {report.count('violation type:')} entries")
    for _, *corners in found:
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
        canvas.shapes(layers["overflow"]).insert(db.Box(x0, y0, x1, y1).enlarged(300, 300))
        counts["overflow"] += 1

if counts["die"] != 1 or counts["macro"] == 0 or counts["cell"] == 0:
    sys.exit(f"layout_image: expected a die, cells and macros, found {counts}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = {"die": (0xffffff, 0x000000, 1), "cell": (0x8890b8, 0x8890b8, 0),
          "macro": (0x5a9a5a, 0x1e5a1e, 0), "pin": (0xc03030, 0xc03030, 0),
          "overflow": (0xff8000, 0xff8000, 0), "new": (0xd02000, 0x801000, 0)}
for kind in kinds:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind)}/0@1"
    properties.fill_color, properties.frame_color, properties.dither_pattern = styles[kind]
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = canvas.dbbox()
if zoom:
    if counts["new"] == 0:
        sys.exit("layout_image: zoom asked for, but there are no new cells")
    new_boxes = [shape.bbox() for shape in canvas.shapes(layers["new"]).each()]
    middle_x = sorted(item.center().x for item in new_boxes)[len(new_boxes) // 2]
    middle_y = sorted(item.center().y for item in new_boxes)[len(new_boxes) // 2]
    group = db.Box()
    for item in new_boxes:
        if abs(item.center().x - middle_x) <= 40000 and abs(item.center().y - middle_y) <= 40000:
            group += item
    box = group.enlarged(10000, 10000).to_dtype(picture.dbu) & box
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
height = max(1, int(width * box.height() / box.width()))
view.save_image(image_file, width, height)
print(f"layout_image: {image_file} {width} x {height}, {counts['cell']} cells, {counts['macro']} macros, "
      f"{counts['overflow']} overflowing gcells, {counts['new']} new cells")
