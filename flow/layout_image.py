import sys

import klayout.db as db
import klayout.lay as lay

# kind: layer, fill colour, frame colour
STYLE = {
    "die": (1, 0xFFFFFF, 0x000000),
    "row": (2, 0xF4F4F4, 0xF4F4F4),
    "cell": (4, 0x7FA7D9, 0x4F77A9),
    "flop": (5, 0x3FA34D, 0x2F7F3A),
    "buffer": (6, 0xE0C040, 0xB09020),
    "macro": (7, 0xB0B0B0, 0x404040),
    "pin": (8, 0xD03030, 0xD03030),
}


def main(boxes_path, image_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLE.items()}
    width = height = 0.0
    # one box a line: kind x1 y1 x2 y2, in um
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *numbers = line.split()
            x1, y1, x2, y2 = (float(value) for value in numbers)
            top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))
            width = max(width, x2)
            height = max(height, y2)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.add_missing_layers()
    colours = {number: (fill, frame) for number, fill, frame in STYLE.values()}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        fill, frame = colours[properties.source_layer]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()
    view.zoom_box(db.DBox(-1, -1, width + 1, height + 1))
    pixels = 900
    view.save_image(image_path, int(pixels * width / height), pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
