"""Reads a level's hand-off GDS back against its LEF, and writes the damaged copies of the bad cases."""
import argparse
import re
import sys


# LEF
def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    sys.exit(f"handoff_readback: {path} holds more than one macro")
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                values = [float(value) for value in words[1:5]]
                pins[pin].append((layer, values))
            elif words[0] == "POLYGON" and pin is not None:
                sys.exit(f"handoff_readback: pin {pin} in {path} has a polygon, which is not read")
    if macro is None or size is None:
        sys.exit(f"handoff_readback: {path} has no macro with a size")
    if origin != (0.0, 0.0):
        sys.exit(f"handoff_readback: {macro} has its origin at {origin}, which is not read")
    return macro, size, pins


def layer_map(tech):
    """GDS layers of the technology's LEF and DEF reader: NAME, NAME.PIN, NAME.LABEL."""
    with open(tech) as handle:
        text = handle.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    if "DIEAREA" not in layers:
        sys.exit(f"handoff_readback: {tech} maps no DIEAREA layer")
    return layers


# LAYOUT
def check_layout(options):
    import klayout.db as db

    macro, size, pins = read_lef(options.lef)
    layers = layer_map(options.tech)
    layout = db.Layout()
    layout.read(options.gds)
    failures = []

    def box(values):
        return db.Box(*(round(value / layout.dbu) for value in values))

    cell = layout.cell(macro)
    if cell is None:
        print(f"handoff_readback: {macro} layout FAIL (the GDS has no cell {macro}, "
              f"its top cells are {', '.join(top.name for top in layout.top_cells())})")
        return 1
    others = [top.name for top in layout.top_cells() if top.name != macro]
    if others:
        failures.append(f"other top cells beside {macro}: {', '.join(others)}")

    # Outline
    outline = box((0, 0, size[0], size[1]))
    bounds = cell.bbox()
    if bounds != outline:
        failures.append(f"the cell spans {bounds.to_dtype(layout.dbu)} um, and the LEF's size is {size[0]} x {size[1]} um")
    outline_layer = layout.find_layer(*layers["DIEAREA"])
    boxes = [shape.bbox() for shape in cell.shapes(outline_layer).each()] if outline_layer is not None else []
    if boxes != [outline]:
        failures.append(f"the outline layer {layers['DIEAREA'][0]}/{layers['DIEAREA'][1]} holds "
                        f"{', '.join(str(item.to_dtype(layout.dbu)) for item in boxes) or 'nothing'}, not the LEF's size")

    # Pins
    regions = {}
    labels = {}
    for name in {layer for shapes in pins.values() for layer, _ in shapes}:
        if f"{name}.PIN" not in layers or f"{name}.LABEL" not in layers:
            failures.append(f"the technology maps no pin or label layer for {name}")
            continue
        index = layout.find_layer(*layers[f"{name}.PIN"])
        regions[name] = db.Region(cell.shapes(index)) if index is not None else db.Region()
        index = layout.find_layer(*layers[f"{name}.LABEL"])
        labels[name] = []
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels[name].append((shape.text_string, shape.text_pos))

    covered = 0
    labelled = 0
    for pin, shapes in sorted(pins.items()):
        rects = [(layer, box(values)) for layer, values in shapes if layer in regions]
        if not rects:
            failures.append(f"pin {pin} has no shape on a mapped layer")
            continue
        for layer, rect in rects:
            if not (db.Region(rect) - regions[layer]).is_empty():
                failures.append(f"pin {pin}: no pin shape on {layer} covers {rect.to_dtype(layout.dbu)}")
            else:
                covered += 1
        if any(text == pin and rect.contains(position) for layer, rect in rects for text, position in labels[layer]):
            labelled += 1
        else:
            found = [f"{layer} {position.to_dtype(layout.dbu)}" for layer in {layer for layer, _ in rects}
                     for text, position in labels[layer] if text == pin]
            failures.append(f"pin {pin}: no label inside its shapes"
                            + (f", only at {', '.join(found)}" if found else ", and none of that name"))

    strays = sorted({text for entries in labels.values() for text, _ in entries if text not in pins})
    if strays:
        failures.append(f"{len(strays)} labels name no pin of the LEF, such as {strays[0]}")
    outside = sum(1 for entries in labels.values() for _, position in entries if not outline.contains(position))
    outside += sum(1 for region in regions.values() for polygon in region.each() if not polygon.bbox().inside(outline))
    if outside:
        failures.append(f"{outside} pin shapes or labels stand outside the outline")

    figures = (f"{macro} {size[0]} x {size[1]} um, {len(pins)} pins, "
               f"{covered} shapes covered, {labelled} labels inside their pins")
    if failures:
        print(f"handoff_readback: {macro} layout FAIL ({figures}, {len(failures)} failures)")
        for text in failures[:20]:
            print(f"  {text}")
        return 1
    print(f"handoff_readback: {macro} layout PASS ({figures})")
    return 0


# BAD CASES
def rename_pin(options):
    old, new = options.pin, options.to
    count = 0
    with open(options.input) as source, open(options.output, "w") as sink:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[0] in ("PIN", "END") and words[1] == old:
                line = line.replace(old, new)
                count += 1
            sink.write(line)
    return count == 2


def remove_net(options):
    """Drops one net's *D_NET block from a SPEF, found by its name or its name-map entry."""
    key = options.net
    removed = False
    skipping = False
    with open(options.input) as source, open(options.output, "w") as sink:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[1] == options.net and words[0].startswith("*") and words[0][1:].isdigit():
                key = words[0]
            if words[:1] == ["*D_NET"] and words[1] == key and not removed:
                skipping = True
                removed = True
            if not skipping:
                sink.write(line)
            elif words[:1] == ["*END"]:
                skipping = False
    return removed


def widen_gds(options):
    import klayout.db as db

    layout = db.Layout()
    layout.read(options.input)
    cell = layout.cell(options.top)
    if cell is None:
        return False
    bounds = cell.bbox()
    layer = layout.layer(*[int(value) for value in options.layer.split("/")])
    extra = round(options.grow / layout.dbu)
    cell.shapes(layer).insert(db.Box(bounds.right, bounds.bottom, bounds.right + extra, bounds.top))
    layout.write(options.output)
    return True


def swap_pins(options):
    """Swaps the places of two pins in a DEF."""
    place = re.compile(r"(\+ (?:PLACED|FIXED|COVER) \( )(-?\d+ -?\d+)( \))")
    first, second = options.pins
    spots = {}
    with open(options.input) as source:
        current = None
        inside = False
        for line in source:
            if line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                found = place.search(line)
                if found and current in (first, second):
                    spots[current] = found.group(2)
    if set(spots) != {first, second}:
        return False
    with open(options.input) as source, open(options.output, "w") as sink:
        current = None
        inside = False
        for line in source:
            if line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                inside = False
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                if current in (first, second):
                    other = second if current == first else first
                    line = place.sub(lambda found: found.group(1) + spots[other] + found.group(3), line)
            sink.write(line)
    return True


def move_load(options):
    """In a DEF, moves the load of the first net that a repair buffer behind a lane's pin drives
    from one receiver to another: that lane's pin then reaches its receiver no more. A layout
    with no such buffer gets one, on the first net from the lane's pin to the receiver."""
    driver = re.compile(r"\( (\S+) Y \)")
    behind = set()
    with open(options.input) as source:
        for line in source:
            if f"( {options.lane} " in line:
                behind.update(re.findall(r"\( (\S+) A \)", line))
    moved = False
    with open(options.input) as source, open(options.output, "w") as sink:
        inside = False
        for line in source:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside and not moved:
                found = driver.search(line)
                if found and found.group(1) in behind and re.match(options.driver, found.group(1)) \
                        and f"( {options.source}" in line:
                    line = line.replace(f"( {options.source}", f"( {options.target}", 1)
                    moved = True
            sink.write(line)
    return moved or insert_buffer(options)


def insert_buffer(options):
    """Puts a buffer on the first net that joins the lane's pin and the receiver: the net keeps
    its wiring to the pin and now ends at the buffer, whose output drives the other receiver."""
    buffer = "damage_buffer"
    with open(options.input) as source:
        text = source.read()
    pattern = re.compile(rf"^(    - (\S+) [^\n]*\( {re.escape(options.lane)} [^\n]*)"
                         rf"\( {re.escape(options.source)}(\S+) (\S+) \)", re.M)
    found = pattern.search(text)
    if not found:
        pattern = re.compile(rf"^(    - (\S+) [^\n]*)\( {re.escape(options.source)}(\S+) (\S+) \)"
                             rf"(?=[^\n]*\( {re.escape(options.lane)} )", re.M)
        found = pattern.search(text)
    if not found:
        return False
    head, net, load, pin = found.groups()
    place = re.search(rf"^    - {re.escape(options.lane)} \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M)
    text = text[:found.start()] + f"{head}( {buffer} A )" + text[found.end():]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)
    text = text.replace("END COMPONENTS",
                        f"    - {buffer} BUFx2_ASAP7_75t_R + PLACED ( {place.group(1)} {place.group(2)} ) N ;\n"
                        "END COMPONENTS", 1)
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)
    text = text.replace("END NETS",
                        f"    - {buffer}_out ( {buffer} Y ) ( {options.target}{load} {pin} ) + USE SIGNAL ;\n"
                        "END NETS", 1)
    with open(options.output, "w") as sink:
        sink.write(text)
    print(f"handoff_readback: no buffer behind {options.lane}; {buffer} put on net {net}")
    return True


def add_source(options):
    """Puts a line that sources FILE after an SDC's current_design, as an SDC that leans on a helper has."""
    added = False
    with open(options.input) as source, open(options.output, "w") as sink:
        for line in source:
            sink.write(line)
            if not added and line.startswith("current_design "):
                sink.write(f"source {options.file}\n")
                added = True
    return added


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("layout", help="the GDS's top cell against the LEF")
command.add_argument("--lef", required=True)
command.add_argument("--gds", required=True)
command.add_argument("--tech", required=True, help="KLayout technology file with the LEF and DEF layer map")
command = commands.add_parser("rename-pin")
command.add_argument("--pin", required=True)
command.add_argument("--to", required=True)
command = commands.add_parser("remove-net")
command.add_argument("--net", required=True)
command = commands.add_parser("widen-gds")
command.add_argument("--top", required=True)
command.add_argument("--grow", type=float, default=1.0, help="um added on the east side")
command.add_argument("--layer", default="235/0")
command = commands.add_parser("swap-pins")
command.add_argument("--pins", nargs=2, required=True)
command = commands.add_parser("move-load")
command.add_argument("--driver", required=True, help="pattern of the buffer's instance name")
command.add_argument("--lane", required=True, help="the lane instance whose pin feeds the buffer")
command.add_argument("--from", dest="source", required=True, help="the receiver's instance prefix")
command.add_argument("--to", dest="target", required=True)
command = commands.add_parser("add-source")
command.add_argument("--file", required=True, help="the file that the SDC sources")
for name, command in commands.choices.items():
    if name != "layout":
        command.add_argument("--in", dest="input", required=True)
        command.add_argument("--out", dest="output", required=True)
options = parser.parse_args()

if options.command == "layout":
    sys.exit(check_layout(options))
damage = {"rename-pin": rename_pin, "remove-net": remove_net, "widen-gds": widen_gds, "swap-pins": swap_pins,
          "move-load": move_load, "add-source": add_source}
if not damage[options.command](options):
    sys.exit(f"handoff_readback: {options.command} found nothing to change in {options.input}")
print(f"handoff_readback: {options.output} written ({options.command})")
