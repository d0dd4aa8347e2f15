import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

report, def_file, image = sys.argv[1:4]
lefs = sys.argv[4:]

# die and macro outlines, without wires
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"
for kind in ("routing", "special_routing", "pins", "lef_pins", "obstructions", "blockages", "labels", "via_geometry", "regions"):
    setattr(options.lefdef_config, "produce_" + kind, False)
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = db.DBox(0, 0, float(width), float(height))
outline = layout.layer(200, 0)
for instance in top.each_inst():
    size = sizes.get(instance.cell.name)
    if size is not None and size.width() > 20:
        top.shapes(outline).insert(instance.dcplx_trans * size)
top.flatten(True)

# gcell edges over the router's reduced capacity, by how many tracks
levels = [layout.layer(1000 + level, 0) for level in range(3)]
pattern = re.compile(r"capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
count = 0
# the router writes no report where no edge is over the reduced capacity
text = open(report).read() if os.path.exists(report) else ""
for capacity, usage, x0, y0, x1, y1 in pattern.findall(text):
    excess = int(usage) - int(capacity)
    level = 0 if excess <= 1 else 1 if excess <= 3 else 2
    box = db.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(3.6, 3.6)
    top.shapes(levels[level]).insert(box)
    count += 1

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(top.cell_index(), index)
view.add_missing_layers()
colours = {1000: 0xffd000, 1001: 0xff7000, 1002: 0xff0000, 200: 0x909090}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = colours.get(properties.source_layer)
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if properties.source_layer >= 1000 else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1000)
print(f"{count} gcell edges over the reduced capacity drawn in {image}")
