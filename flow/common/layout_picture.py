"""Draws a GDS with the kit's layer colours as a PNG."""

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--depth", type=int, default=1, help="levels of the hierarchy drawn in full")
parser.add_argument("--show", default="", help="layer/datatype pairs to draw, comma separated; all if empty")
arguments = parser.parse_args()

view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)
view.max_hier_levels = arguments.depth
shown = set(arguments.show.split(",")) if arguments.show else None
for layer in view.each_layer():
    source = f"{layer.source_layer}/{layer.source_datatype}"
    layer.visible = shown is None or source in shown
    layer.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
height = int(arguments.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(arguments.png, arguments.width, max(height, 200))
print(f"layout_picture: {arguments.png} {arguments.width} x {max(height, 200)}")
