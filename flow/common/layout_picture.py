"""Draws a routed DEF as a PNG, its cells coloured by unit, its macros outlined and its supply straps faint."""

import argparse
import hashlib
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

PALETTE = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x42D4F4, 0xF032E6, 0xBFEF45,
           0xFABED4, 0x469990, 0xDCBEFF, 0x9A6324, 0x000075, 0x800000, 0x808000, 0xFFD8B1]
OTHER_COLOUR = 0xB4B4B4
STRAP_COLOUR = 0xD2DCE6
BLOCK_STYLES = [(0xF0F0F0, 0x505050), (0xF3E6CC, 0x8C6428), (0xE0ECF4, 0x2F5D80)]
INK = 0x202020
FONT = 2  # sans serif stroke font


# READING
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


def statements(lines):
    """Yields the statements of one DEF section, each joined from its lines up to the semicolon."""
    pending = []
    for line in lines:
        if line.startswith("END "):
            return
        pending.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(pending)
            pending = []


def strap_segments(tokens):
    """Yields (layer, width, x1, y1, x2, y2) for every straight piece of a special net."""
    layer, width, last = None, 0, None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(tokens):
            layer = tokens[index + 1]
            width = int(tokens[index + 2]) if tokens[index + 2].isdigit() else 0
            last = None
            index += 3
        elif token == "(" and layer is not None:
            x, y = tokens[index + 1], tokens[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                yield layer, width, last[0], last[1], x, y
            last = (x, y)
            index = tokens.index(")", index) + 1
        elif token in ("RECT", "POLYGON", "VIA"):
            layer = None
            index += 1
        else:
            index += 1


def read_def(path, sizes, skipped_masters, strap_layers):
    design = {"components": [], "straps": [], "scale": None, "die": None, "name": None}
    missing = set()
    sections = set()
    with open(path) as source:
        for line in source:
            head = line.split(None, 1)[0] if line.strip() else ""
            if head == "DESIGN":
                design["name"] = line.split()[1]
            elif head == "UNITS":
                design["scale"] = int(line.split()[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "COMPONENTS":
                sections.add(head)
                for statement in statements(source):
                    tokens = statement.split()
                    if len(tokens) < 3 or tokens[2].startswith(skipped_masters):
                        continue
                    match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    if not match:
                        continue
                    name, master = tokens[1].replace("\\", ""), tokens[2]
                    if master not in sizes:
                        missing.add(master)
                        continue
                    width, height = sizes[master]
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(1)), int(match.group(2))
                    scale = design["scale"]
                    box = (x, y, x + round(width * scale), y + round(height * scale))
                    design["components"].append((name, master, box))
            elif head == "SPECIALNETS":
                sections.add(head)
                for statement in statements(source):
                    for layer, width, x1, y1, x2, y2 in strap_segments(statement.split()):
                        if layer in strap_layers and width > 0:
                            design["straps"].append((layer, width, x1, y1, x2, y2))
    if missing:
        sys.exit("layout_picture: no LEF gives the size of %s" % ", ".join(sorted(missing)))
    for needed in ["COMPONENTS", "SPECIALNETS"] if strap_layers else ["COMPONENTS"]:
        if needed not in sections:
            sys.exit("layout_picture: %s has no %s section" % (path, needed))
    if design["scale"] is None or design["die"] is None:
        sys.exit("layout_picture: %s has no UNITS or DIEAREA" % path)
    return design


# GROUPING
def unit_of(name, units):
    for index, prefixes in enumerate(units):
        if name.startswith(prefixes):
            return index
    return None


def block_label(pattern, name):
    numbers = re.findall(r"\d+", name)
    return pattern.format(name=name, index=numbers[-1] if numbers else "")


# DRAWING
class Canvas:
    """A scratch layout whose layers are painted in the order they were asked for, the last on top."""

    def __init__(self, dbu, oversampling):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.oversampling = oversampling
        self.labels = None

    def layer(self, fill, frame, dither=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, dither, width))
        return self.cell.shapes(index)

    def text(self, string, x, y, height, pixel, rotate=False, centre=False):
        """Writes a string of the given height (um) from its lower left (or around its centre) at x, y (um)."""
        if self.labels is None:
            # Texts take the view's text colour, but their origin is marked in the layer's colour.
            self.labels = self.layer(0xFFFFFF, 0xFFFFFF, dither=1)
        # The stroke font draws hairlines, so each string is written four times, one subpixel apart, to read bold.
        step = pixel / self.oversampling
        for dx, dy in ((0, 0), (step, 0), (0, step), (step, step)):
            rotation = db.DTrans.R90 if rotate else db.DTrans.R0
            label = db.DText(string, db.DTrans(rotation, db.DVector(x + dx, y + dy)), height, FONT)
            if centre:
                label.halign = db.HAlign.HAlignCenter
                label.valign = db.VAlign.VAlignCenter
            self.labels.insert(label)

    def view(self, frame):
        if self.labels is not None:
            # The view skips a layer that holds only texts, so the frame is drawn on it in white.
            self.labels.insert(frame)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-font", str(FONT))
        view.set_config("text-color", "#%06x" % INK)
        view.set_config("apply-text-trans", "true")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        for layer_index, fill, frame_colour, dither, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = "%d/0@1" % self.layout.get_info(layer_index).layer
            properties.fill_color = fill
            properties.frame_color = frame_colour
            properties.dither_pattern = dither
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(frame)
        return view

    def render(self, png, frame, width, height):
        self.view(frame).save_image_with_options(png, width, height, 0, self.oversampling, 0, frame, False)


def text_width(string, height):
    """Measures a string of the stroke font by drawing it alone, in the unit of the given height."""
    pixels_per_height = 24
    width = int(1.2 * len(string) * pixels_per_height) + pixels_per_height
    frame = db.DBox(-0.5, -0.5, width / pixels_per_height - 0.5, 1.5)
    canvas = Canvas(0.001, 1)
    canvas.text(string, 0, 0, 1.0, 0)
    pixels = canvas.view(frame).get_pixels_with_options(width, 2 * pixels_per_height, 1, 1, 1, frame)
    right = 0
    for column in range(width):
        if any(pixels.pixel(column, row) & 0xFFFFFF != 0xFFFFFF for row in range(2 * pixels_per_height)):
            right = column
    return ((right + 1) / pixels_per_height - 0.5) * height


def scale_bar_length(microns_per_pixel, target_pixels):
    for step in (1, 2, 5, 10, 20, 50, 100, 200, 500, 1000):
        if step / microns_per_pixel >= target_pixels:
            return step
    return 1000


def add_png_text(path, entries):
    """Inserts tEXt chunks after the PNG header, replacing none of the image data."""
    data = open(path, "rb").read()
    header_end = 8 + 8 + 13 + 4
    chunks = b""
    for key, value in entries:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1", "replace")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    open(path, "wb").write(data[:header_end] + chunks + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--units", required=True,
                        help="instance prefixes per unit, comma separated, in legend order; "
                             "a unit of several prefixes joins them with +")
    parser.add_argument("--labels", default="", help="legend names of the units, comma separated")
    parser.add_argument("--colours", default="", help="hex colours of the units, comma separated")
    parser.add_argument("--other", default="other cells", help="legend name of the cells of no unit")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=LEGEND=LABEL: outline the instances of MASTER; LABEL may hold "
                             "{name} (the instance) and {index} (its last number)")
    parser.add_argument("--straps", default="M5,M6,M7,M8,M9", help="layers of the special nets drawn")
    parser.add_argument("--skip", default="FILLER,TAPCELL", help="master prefixes left out")
    parser.add_argument("--legend", choices=("below", "right"), default="below")
    parser.add_argument("--width", type=int, default=1100, help="image width in pixels")
    parser.add_argument("--text", type=float, default=15, help="text height in pixels")
    parser.add_argument("--bloat", type=float, default=0.5, help="pixels added around every cell")
    parser.add_argument("--oversampling", type=int, default=3)
    parser.add_argument("--png", required=True)
    parser.add_argument("--record", help="text record of the options; the PNG's name with .txt if not given")
    arguments = parser.parse_args()

    units = [tuple(entry.split("+")) for entry in arguments.units.split(",")]
    labels = arguments.labels.split(",") if arguments.labels else [entry[0] for entry in units]
    if len(labels) != len(units):
        sys.exit("layout_picture: %d units but %d labels" % (len(units), len(labels)))
    colours = [int(value.lstrip("#"), 16) for value in arguments.colours.split(",") if value]
    colours += PALETTE[len(colours):]
    blocks = {}
    for entry in arguments.block:
        master, legend_name, label = entry.split("=", 2)
        blocks[master] = (legend_name, label)
    strap_layers = set(arguments.straps.split(",")) if arguments.straps else set()

    # READ
    sizes = cell_sizes(arguments.lef)
    design = read_def(arguments.def_file, sizes, tuple(arguments.skip.split(",")), strap_layers)
    dbu = 1.0 / design["scale"]
    die = db.Box(*design["die"])
    die_width, die_height = die.width() * dbu, die.height() * dbu

    # SCALE
    text_px = arguments.text
    margin_px = text_px
    gap_px = 0.5 * text_px
    pitch_px = 1.6 * text_px
    block_masters = [master for master in blocks if any(entry[1] == master for entry in design["components"])]
    legend = [("unit", index, label) for index, label in enumerate(labels)] + [("other", 0, arguments.other)]
    legend += [("block", number, blocks[master][0]) for number, master in enumerate(block_masters)]
    if design["straps"]:
        layers = sorted({strap[0] for strap in design["straps"]}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
        joined = " and ".join(layers) if len(layers) < 3 else "%s to %s" % (layers[0], layers[-1])
        legend.append(("straps", 0, "VDD/VSS straps " + joined))
    widths = {label: text_width(label, text_px) for _, _, label in legend}
    if arguments.legend == "right":
        legend_px = 3 * text_px + gap_px + max(widths.values())
        pixels_per_um = (arguments.width - 2 * margin_px - legend_px) / die_width
    else:
        pixels_per_um = (arguments.width - 2 * margin_px) / die_width
    um = 1.0 / pixels_per_um
    size = text_px * um
    canvas = Canvas(dbu, arguments.oversampling)

    # LAYERS, BOTTOM FIRST
    styles = [BLOCK_STYLES[number % len(BLOCK_STYLES)] for number in range(len(block_masters))]
    block_fill = [canvas.layer(fill, fill) for fill, _ in styles]
    strap_shapes = canvas.layer(STRAP_COLOUR, STRAP_COLOUR)
    other_shapes = canvas.layer(OTHER_COLOUR, OTHER_COLOUR)
    unit_shapes = [canvas.layer(colours[index], colours[index]) for index in range(len(units))]
    block_frames = [canvas.layer(frame, frame, dither=1, width=2) for _, frame in styles]
    die_frame = canvas.layer(0x404040, 0x404040, dither=1)
    ink = canvas.layer(INK, INK)

    # CELLS
    counts = [[0, 0.0] for _ in range(len(units) + 1)]
    # A cell of the top is narrower than a pixel, so each is drawn a little larger to keep its colour.
    bloat = round(arguments.bloat * um / dbu)
    block_instances = []
    for name, master, box in design["components"]:
        if master in blocks:
            block_instances.append((name, master, box))
            continue
        unit = unit_of(name, units)
        slot = len(units) if unit is None else unit
        (other_shapes if unit is None else unit_shapes[unit]).insert(db.Box(*box).enlarged(bloat, bloat))
        counts[slot][0] += 1
        counts[slot][1] += (box[2] - box[0]) * (box[3] - box[1]) * dbu * dbu

    # STRAPS
    for _, width, x1, y1, x2, y2 in design["straps"]:
        half = width // 2
        if y1 == y2:
            strap_shapes.insert(db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        elif x1 == x2:
            strap_shapes.insert(db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2)))

    # BLOCKS
    for name, master, box in block_instances:
        number = block_masters.index(master)
        block_fill[number].insert(db.Box(*box))
        block_frames[number].insert(db.Box(*box))
        label = block_label(blocks[master][1], name)
        width_um, height_um = (box[2] - box[0]) * dbu, (box[3] - box[1]) * dbu
        rotate = text_width(label, size) > 0.9 * width_um and height_um > width_um
        canvas.text(label, (box[0] + box[2]) / 2 * dbu, (box[1] + box[3]) / 2 * dbu, size, um,
                    rotate=rotate, centre=True)
    die_frame.insert(die)

    # LEGEND
    swatches = {"unit": unit_shapes, "other": [other_shapes], "block": block_fill,
                "straps": [strap_shapes]}
    left, right = die.left * dbu, die.right * dbu
    if arguments.legend == "right":
        x, y = right + 2 * text_px * um, die.top * dbu - size
    else:
        x, y = left, die.bottom * dbu - (margin_px + text_px) * um
    extent = db.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu)
    bar = scale_bar_length(um, 4 * text_px)
    widths["%d um" % bar] = text_width("%d um" % bar, text_px)
    for kind, number, label in legend + [("scale", 0, "%d um" % bar)]:
        mark = bar if kind == "scale" else size
        entry_width = mark + (gap_px + widths[label]) * um
        if arguments.legend == "below" and x + entry_width > right and x > left:
            x, y = left, y - pitch_px * um
        if kind == "scale":
            ink.insert(db.DBox(x, y + 0.3 * size, x + bar, y + 0.6 * size))
        else:
            square = db.DBox(x, y, x + size, y + size)
            swatches[kind][number].insert(square)
            if kind == "block":
                block_frames[number].insert(square)
        canvas.text(label, x + mark + gap_px * um, y, size, um)
        extent += db.DBox(x, y - 0.3 * size, x + entry_width, y + size)
        if arguments.legend == "right":
            y -= pitch_px * um
        else:
            x += entry_width + 2 * text_px * um

    # FRAME AND RENDER
    frame = extent.enlarged(margin_px * um, margin_px * um)
    image_width = round(frame.width() * pixels_per_um)
    image_height = round(frame.height() * pixels_per_um)
    os.makedirs(os.path.dirname(arguments.png) or ".", exist_ok=True)
    canvas.render(arguments.png, frame, image_width, image_height)

    # RECORD
    digest = hashlib.md5()
    with open(arguments.def_file, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    words = [("'%s'" % word if re.search(r"[\s+{}()]", word) else word) for word in sys.argv]
    command = " ".join(words)
    if os.environ.get("FLOW_HOME"):
        command = command.replace(os.environ["FLOW_HOME"], "$FLOW_HOME")
    options = ("width=%d text=%g bloat=%g oversampling=%d legend=%s straps=%s skip=%s"
               % (arguments.width, arguments.text, arguments.bloat, arguments.oversampling, arguments.legend,
                  arguments.straps or "none", arguments.skip))
    lines = ["Generated by flow/common/layout_picture.py; remake it with the make target, not by hand.",
             "picture: %s, %d x %d px, %.3f um per px" % (arguments.png, image_width, image_height, um),
             "design: %s, die %.3f x %.3f um" % (design["name"], die_width, die_height),
             "def: %s md5 %s" % (arguments.def_file, digest.hexdigest()),
             "options: %s" % options,
             "command: %s" % command,
             "",
             "%-24s %7s %9s  %s" % ("unit", "cells", "area um2", "instance prefixes")]
    for index, label in enumerate(labels + [arguments.other]):
        prefixes = "+".join(units[index]) if index < len(units) else "(none of the above)"
        lines.append("%-24s %7d %9.1f  %s" % (label, counts[index][0], counts[index][1], prefixes))
    for master in block_masters:
        number = sum(1 for _, instance_master, _ in block_instances if instance_master == master)
        lines.append("%-24s %7d %9s  %s" % (blocks[master][0], number, "", master))
    drawn_layers = sorted({strap[0] for strap in design["straps"]})
    lines.append("%-24s %7d %9s  %s" % ("strap segments", len(design["straps"]), "", ",".join(drawn_layers) or "none"))
    record = arguments.record or os.path.splitext(arguments.png)[0] + ".txt"
    open(record, "w").write("\n".join(lines) + "\n")
    add_png_text(arguments.png, [("Title", "%s layout" % design["name"]),
                                 ("Source", "%s md5 %s" % (arguments.def_file, digest.hexdigest())),
                                 ("Software", "flow/common/layout_picture.py"),
                                 ("Comment", options),
                                 ("Command", command)])
    print("layout_picture: %s %d x %d px, %s" % (arguments.png, image_width, image_height, record))


if __name__ == "__main__":
    main()
