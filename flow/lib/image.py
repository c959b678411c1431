# Layout picture

import pya

# Read the rectangles written by image.tcl into one flat cell
layout = pya.Layout()
top = layout.create_cell("picture")
layers = {}
with open(shapes_file) as handle:
    scale = 1.0
    for line in handle:
        words = line.split()
        if words[0] == "units":
            layout.dbu = 1.0 / float(words[1])
            continue
        if words[0] not in layers:
            layers[words[0]] = layout.layer(len(layers) + 1, 0, words[0])
        x1, y1, x2, y2 = (int(value) for value in words[1:])
        top.shapes(layers[words[0]]).insert(pya.Box(x1, y1, x2, y2))

# Colour by kind, drawing order from the die up to the straps
styles = [
    ("die", 0xffffff, 0x404040, 1),
    ("logic", 0x9ab8e0, 0x9ab8e0, 0),
    ("buffer", 0xf0d070, 0xf0d070, 0),
    ("flop", 0x60a060, 0x60a060, 0),
    ("macro", 0xc07070, 0x802020, 0),
    ("pin", 0x000000, 0x000000, 0),
]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame, pattern in styles:
    if name not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source_cellview = 0
    node.source_layer_index = layers[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(png_file, int(width), int(float(width) * box.height() / box.width()))
print(f"image: wrote {png_file}")
