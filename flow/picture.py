"""Draws a placement picture, one colour per unit, from the dump of flow/picture_dump.tcl."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [
    "#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#bcbd22",
    "#17becf", "#aec7e8", "#ffbb78", "#98df8a", "#ff9896", "#c5b0d5", "#c49c94", "#f7b6d2",
]


def main(dump, picture, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    die = None
    with open(dump) as lines:
        for line in lines:
            group, master, *box = line.split()
            x0, y0, x1, y1 = (float(value) for value in box)
            if group == "die":
                die = (x0, y0, x1, y1)
                continue
            if group not in layers:
                layers[group] = layout.layer(len(layers) + 1, 0, group)
            top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))
    outline = layout.layer(100, 0, "outline")
    top.shapes(outline).insert(db.DBox(*die))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    ordered = sorted(layers, key=lambda name: (name in ("macro", "tap", "other"), name))
    for number, group in enumerate(ordered):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[group]).layer}/0@1"
        colour = {"macro": "#404040", "tap": "#e8e8e8", "other": "#c8c8c8"}.get(group, COLOURS[number % len(COLOURS)])
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if group != "macro" else 5
        properties.name = group
        view.insert_layer(view.end_layers(), properties)
    frame = lay.LayerPropertiesNode()
    frame.source = "100/0@1"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(picture, width, height)
    print("legend: " + ", ".join(ordered))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800)
