import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(os.environ["DESIGN_NAME"])
colours = {"die": 0x303030, "core": 0x808080, "pad": 0xd0a040, "macro": 0x4080d0, "cell": 0x50a050,
           "flop": 0xc04040, "buffer": 0xffffff}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}
with open(boxes) as text:
    for line in text:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for number, kind in enumerate(colours, start=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0 if kind in ("cell", "flop", "macro", "buffer") else 1
    properties.transparent = kind in ("die", "core")
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 800, 800)
