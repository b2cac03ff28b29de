"""Writes a small picture of a GDS: every layer at KLayout's default colours, the whole hierarchy.

usage: gds_image.py LAYOUT.gds IMAGE.png WIDTH [HIDDEN]

HIDDEN is a comma-separated list of GDS layer numbers left out of the picture, such as the power
straps over the cells.
"""
import sys

import klayout.lay as lay


def main(gds_path, image_path, width, hidden):
    view = lay.LayoutView()
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#ffffff")
    view.load_layout(gds_path, True)
    view.max_hier()
    for layer in view.each_layer():
        if layer.source_layer in hidden:
            layer.visible = False
    # the top cell's outline, without the pin labels that reach past it
    box = view.cellview(0).cell.dbbox()
    view.zoom_box(box)
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(image_path, width, height)


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    hidden = {int(layer) for layer in sys.argv[4].split(",")} if len(sys.argv) == 5 else set()
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), hidden)
