# Routed layout picture from a GDS
#
# KLayout draws the design's top cell: its own wires on M2 to M7 in full,
# each instance below it as its outline, and the M8 and M9 power straps left
# out so that the signal routing shows. Layer numbers follow the platform's
# layer map (M2 20/0 to M7 70/0).
#
# usage: $PYTHON_EXE flow/scripts/gds_image.py LAYOUT.gds OUT.png [width]

import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    # name, layer, colour
    ("M2", 20, 0x4060ff),
    ("M3", 30, 0x30c030),
    ("M4", 40, 0xff8000),
    ("M5", 50, 0xc040c0),
    ("M6", 60, 0x00c0c0),
    ("M7", 70, 0xe02020),
]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gds_image.py LAYOUT.gds OUT.png [width]")
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit("gds_image: %s has %d top cells, expected one" % (gds, len(top)))
    view.clear_layers()
    for name, number, colour in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number, index + 1)
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    # instances as outlines: only the top cell's own shapes are drawn
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_fit()
    box = top[0].bbox()
    height = max(1, int(width * box.height() / max(1, box.width())))
    view.save_image(png, width, height)
    print("gds_image: wrote %s (%d x %d) from %s" % (png, width, height, gds))


if __name__ == "__main__":
    main()
