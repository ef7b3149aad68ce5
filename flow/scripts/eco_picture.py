"""Close-up of a metal-only change: the signal wires of a window in grey, the shapes that the change added in
red and those it took away in blue, on Metal1 to Metal4 and their vias.

    eco_picture.py CHANGED.gds BASE.gds OUT.png X1 Y1 X2 Y2   (window in um)
"""
import sys

import klayout.db as db
import klayout.lay as lay

changed_file, base_file, image, *window = sys.argv[1:]
layers = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)]


def window_regions(path):
    layout = db.Layout()
    layout.read(path)
    box = db.Box(*[round(float(value) / layout.dbu) for value in window])
    regions = {}
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
        regions[(number, datatype)] = region & db.Region(box)
    return layout.dbu, box, regions


dbu, box, changed = window_regions(changed_file)
_, _, base = window_regions(base_file)

picture = db.Layout()
picture.dbu = dbu
top = picture.create_cell("eco")
grey = picture.layer(1, 0)
added = picture.layer(2, 0)
removed = picture.layer(3, 0)
frame = picture.layer(4, 0)
for key in layers:
    top.shapes(grey).insert(changed[key] & base[key])
    top.shapes(added).insert(changed[key] - base[key])
    top.shapes(removed).insert(base[key] - changed[key])
top.shapes(frame).insert(box)
count_added = sum((changed[key] - base[key]).count() for key in layers)
count_removed = sum((base[key] - changed[key]).count() for key in layers)

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer_number, colour in ((1, 0xE6E6E6), (3, 0x2060E0), (2, 0xE02020), (4, 0x000000)):
    properties = lay.LayerProperties()
    properties.source = f"{layer_number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if layer_number != 4 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 760, 520)
print(f"eco_picture: {count_added} added and {count_removed} removed polygons in the window, {image}")
