# Layout picture from cell outlines

import pya

kinds = {
    "die": (0, 0x303030),
    "macro": (1, 0x8c8c8c),
    "logic": (2, 0x5aa05a),
    "buffer": (3, 0xe0902a),
    "flop": (4, 0x3c64c8),
    "gate": (5, 0xd02070),
    "pin": (6, 0xd02020),
}

# Collect the boxes into one cell, a layer for each kind
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("picture")
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        number, color = kinds[kind]
        cell.shapes(layout.layer(number, 0)).insert(pya.Box(*[int(value) for value in corners]))
scratch = image + ".oas"
layout.write(scratch)

# Colour the layers and save the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
view.add_missing_layers()
colors = {number: color for number, color in kinds.values()}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.fill_color = colors[props.source_layer]
    props.frame_color = colors[props.source_layer]
    props.dither_pattern = 1 if props.source_layer == 0 else 0
    layer.next()
view.zoom_fit()
view.save_image(image, 800, 1200)
print("image: wrote " + image)
