# ----------------------------------------------------------------------------
# clock_tree_picture.py
# PNG of the clock trees over the macros
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/clock_tree_picture.py -rd dump=FILE -rd png=FILE

import pya

colours = {"clk_core": 0x1f5fbf, "clk_half": 0x2a9d3f, "clk_quarter": 0xd0602a, "hclk": 0x8e44ad,
           "sram": 0xb8860b, "other": 0x707070}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
names = ["die", "macro", "root"] + list(colours)
layers = {}
for index, name in enumerate(names):
    layers[name] = layout.layer(index + 1, 0)

def point(x, y):
    return pya.Point(int(float(x) * 1000), int(float(y) * 1000))

with open(dump) as source:
    for line in source:
        field = line.split()
        kind = field[0]
        if kind in ("die", "macro"):
            top.shapes(layers[kind]).insert(pya.Box(point(*field[1:3]), point(*field[3:5])))
        elif kind == "root":
            centre = point(*field[1:3])
            top.shapes(layers["root"]).insert(pya.Box(centre.x - 1500, centre.y - 1500, centre.x + 1500, centre.y + 1500))
        elif kind == "segment":
            path = pya.Path([point(*field[2:4]), point(field[2], field[5]), point(*field[4:6])], 400)
            top.shapes(layers[field[1]]).insert(path)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = {"die": (0x000000, 0xffffff, -1), "macro": (0x404040, 0xd8d8d8, 0), "root": (0x000000, 0x000000, 0)}
for name, colour in colours.items():
    styles[name] = (colour, colour, -1)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = names[properties.source_layer - 1]
    frame, fill, pattern = styles[name]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern if pattern >= 0 else 1
    properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 600)
