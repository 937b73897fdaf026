"""Picture of a routed GDS: M3, M4 and M7, each in its own colour. M3 and M4 carry signals and the grid's via stacks; on M7
the grid's straps stand as the regular wide lines between the signal wires.

usage: gds_image.py GDS PNG WIDTH [X1 Y1 X2 Y2]   (optional window in um)
"""
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer numbers, with the colour each is drawn in; the grid's rails on M1 and M2 and its dense straps on
# M5 and M6 would hide the signal wiring
LAYERS = [
    ("M3", 30, 0x2ca02c),
    ("M4", 40, 0xd62728),
    ("M7", 70, 0x1f4fb4),
]


def main(gds, image, width, window):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    found = 0
    for name, number, colour in LAYERS:
        if layout.find_layer(number, 0) is None:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
        found += 1
    if found == 0:
        sys.exit(f"{gds} holds none of the routing layers")
    view.max_hier()
    if window:
        x1, y1, x2, y2 = window
        box = db.DBox(x1, y1, x2, y2)
    else:
        box = top.dbbox()
    view.zoom_box(box)
    view.save_image(image, width, int(width * box.height() / max(box.width(), 1e-3)))


if __name__ == "__main__":
    window = [float(v) for v in sys.argv[4:8]] if len(sys.argv) >= 8 else None
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), window)
