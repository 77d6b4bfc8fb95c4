"""Draws a placed DEF with each cell coloured by the unit that holds it, as a PNG."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x42D4F4, 0xF032E6, 0xBFEF45,
           0xFABED4, 0x469990, 0xDCBEFF, 0x9A6324]


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--units", required=True, help="instance prefixes, comma separated, in legend order")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=480)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    units = arguments.units.split(",")
    text = open(arguments.def_file).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("placed")
    layers = [layout.layer(index + 1, 0) for index in range(len(units) + 1)]
    top.shapes(layers[-1]).insert(db.Box(die[0], die[1], die[2], die[3]))

    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in components.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        name = name.replace("\\", "")
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = next((index for index, prefix in enumerate(units) if name.startswith(prefix)), None)
        if unit is None:
            continue
        x, y = int(x), int(y)
        top.shapes(layers[unit]).insert(db.Box(x, y, x + int(width * scale), y + int(height * scale)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        layer = properties.source_layer
        if 1 <= layer <= len(units):
            colour = COLOURS[(layer - 1) % len(COLOURS)]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
        else:
            properties.fill_color = 0xFFFFFF
            properties.frame_color = 0x000000
            properties.dither_pattern = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.png, arguments.width, height)
    for index, prefix in enumerate(units):
        print("%s #%06x" % (prefix, COLOURS[index % len(COLOURS)]))


if __name__ == "__main__":
    main()
