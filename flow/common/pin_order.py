"""Writes the edge pin order of both levels from their final DEF, and checks that they agree."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lane-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lane", default="ddc_lane")
parser.add_argument("--top", default="fribourg_ddc")
parser.add_argument("--rst", help="table to write")
parser.add_argument("--command", default="make pin-order", help="command named in the table's header")
args = parser.parse_args()

EDGES = ("south", "north", "west", "east")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# DEF
class Layout:
    def __init__(self):
        self.design = None
        self.scale = 1000
        self.die = None
        self.pins = {}
        self.components = {}
        self.nets = {}
        self.buffers = {}
        self.buffer_nets = {}


def statements(handle):
    """Yields each statement of a section as one string, up to its closing semicolon."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


# A buffer that repair puts on a net between a lane's pin and its receiver: the check follows it.
BUFFER = re.compile(r"^BUFx\d+f?_ASAP7_75t_(L|R|SL)$")


def read_def(path, masters=()):
    """Reads outline, pins, the components of the given masters and the nets that reach them,
    with their routing, and the buffers with the nets at their pins."""
    layout = Layout()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout.design = words[1]
            elif words[0] == "UNITS":
                layout.scale = int(words[3])
            elif words[0] == "DIEAREA":
                x0, y0, x1, y1 = (int(value) for value in re.findall(r"-?\d+", line))
                layout.die = (x0, y0, x1, y1)
            elif words[0] == "PINS":
                for text in statements(handle):
                    read_pin(layout, text)
            elif words[0] == "COMPONENTS" and masters:
                for text in statements(handle):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match and match.group(2) in masters:
                        name, master, x, y, orientation = match.groups()
                        layout.components[name] = (master, int(x), int(y), orientation)
                    elif match and BUFFER.match(match.group(2)):
                        layout.buffers[match.group(1)] = match.group(2)
            elif words[0] == "NETS" and layout.components:
                for text in statements(handle):
                    head = text.split(" + ", 1)[0]
                    connections = re.findall(r"\( (\S+) (\S+) \)", head)
                    if any(instance in layout.components for instance, _ in connections):
                        name = text.split()[1]
                        layout.nets[name] = (connections, routing(text))
                    elif any(instance in layout.buffers for instance, _ in connections):
                        layout.buffer_nets[text.split()[1]] = connections
    if layout.design is None or layout.die is None:
        sys.exit(f"pin_order: {path} has no DESIGN or DIEAREA")
    return layout


def read_pin(layout, text):
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not shapes or not place:
        sys.exit(f"pin_order: pin {name} in {layout.design} has no shape or place")
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    if orientation != "N":
        sys.exit(f"pin_order: pin {name} in {layout.design} stands in orientation {orientation}, which is not read")
    rects = [(layer, (x + int(a), y + int(b), x + int(c), y + int(d))) for layer, a, b, c, d in shapes]
    layout.pins[name] = {
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "layer": rects[0][0],
        "rects": rects,
        "x": x,
        "y": y,
    }


def routing(text):
    """Returns the wire segments and via points of a net's routing, each with its layers."""
    shapes = []
    for piece in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\+ NOSHIELD | NEW ", text)[1:]:
        layer = piece.split()[0]
        last = None
        points = []
        for match in re.finditer(POINT.pattern + r"|(\bVIA\w*)|(\bRECT\b)", piece):
            if match.group(1) is not None:
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                last = (x, y)
                points.append(last)
            elif match.group(3) and last:
                via = re.match(r"VIA(\d)(\d)", match.group(3))
                layers = {layer} | ({f"M{via.group(1)}", f"M{via.group(2)}"} if via else set())
                shapes.append((layers, last, last))
        for start, end in zip(points, points[1:]):
            shapes.append(({layer}, start, end))
        if len(points) == 1:
            shapes.append(({layer}, points[0], points[0]))
    return shapes


def touches(shape, layer, rect):
    layers, (x0, y0), (x1, y1) = shape
    return (layer in layers and min(x0, x1) <= rect[2] and max(x0, x1) >= rect[0]
            and min(y0, y1) <= rect[3] and max(y0, y1) >= rect[1])


# EDGES
def edge_of(layout, pin):
    x0, y0, x1, y1 = layout.die
    left = min(rect[0] for _, rect in pin["rects"])
    right = max(rect[2] for _, rect in pin["rects"])
    bottom = min(rect[1] for _, rect in pin["rects"])
    top = max(rect[3] for _, rect in pin["rects"])
    if bottom <= y0:
        return "south"
    if top >= y1:
        return "north"
    if left <= x0:
        return "west"
    if right >= x1:
        return "east"
    return None


def edges(layout):
    """Signal pins of each edge in order along it: south and north from west to east, west
    and east from south to north. The offset is along the edge from the south-west corner."""
    table = {edge: [] for edge in EDGES}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(layout, pin)
        if edge is None:
            sys.exit(f"pin_order: pin {name} of {layout.design} stands on no edge")
        offset = pin["x"] - layout.die[0] if edge in ("south", "north") else pin["y"] - layout.die[1]
        table[edge].append((offset, name))
    for edge in EDGES:
        table[edge].sort()
    return table


def microns(layout, value):
    return f"{value / layout.scale:.3f}"


# TABLE
def rst_table(layout, rows):
    headers = ("Port", "Layer", "Offset (um)")
    cells = [(name, layout.pins[name]["layer"], microns(layout, offset)) for offset, name in rows]
    widths = [max(len(text) for text in column) for column in zip(headers, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    return lines


def supply_note(layout):
    notes = []
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["rects"]})
            notes.append(f"{name} ({len(pin['rects'])} straps on {', '.join(layers)})")
    return notes


def write_rst(path, levels):
    lines = [
        f".. Generated by `{args.command}` (flow/common/pin_order.py) from the final DEF of each level.",
        "   Do not edit; run the command again after a new layout.",
        "",
        "==============",
        "Edge pin order",
        "==============",
        "",
        "These tables give the signal pins of both levels edge by edge, as the final layouts place",
        "them. South and north edges run from west to east, west and east edges from south to north,",
        "and each offset is measured along the edge from the outline's south-west corner, at the pin's",
        "centre. The supply pins are straps across the core and stand on no edge.",
        "",
        "Each lane copy stands straight over its own SerDes pins on the top's south edge",
        "(``lane_clk_L``, ``lane_rst_n_L``, ``lane_data_L``), its north pins face the top's receiver",
        "of that lane, and lane 0's ring and scan inputs face the top's west pins of the same names.",
        "``make handoff`` checks all three on the same layouts, and that this file matches them.",
    ]
    for layout in levels:
        width = microns(layout, layout.die[2] - layout.die[0])
        height = microns(layout, layout.die[3] - layout.die[1])
        table = edges(layout)
        count = sum(len(rows) for rows in table.values())
        title = f"``{layout.design}``"
        lines += ["", title, "=" * len(title), "",
                  f"The outline is {width} x {height} um, with {count} signal pins. Supply: "
                  + ", ".join(supply_note(layout)) + "."]
        for edge in EDGES:
            if not table[edge]:
                continue
            heading = f"{edge.capitalize()} edge, {len(table[edge])} pins"
            lines += ["", heading, "-" * len(heading), ""]
            lines += rst_table(layout, table[edge])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# AGREEMENT
failures = []


def fail(text):
    failures.append(text)


def check_straight(lane, top, instance, lane_pins, port_of, axis):
    """Checks that the top's ports stand straight out from the lane's pins of one edge, in the
    same order, each within half the lane pins' smallest spacing."""
    _, origin_x, origin_y, _ = top.components[instance]
    origin = origin_x if axis == "x" else origin_y
    pairs = []
    for name in lane_pins:
        port = port_of(name)
        if port not in top.pins:
            fail(f"{instance}/{name}: the top has no port {port}")
            continue
        pairs.append((name, port))
    if len(pairs) < 2:
        fail(f"{instance}: fewer than two of its pins have a port at the top")
        return 0
    lane_order = sorted((name for name, _ in pairs), key=lambda name: lane.pins[name][axis])
    top_order = sorted((port for _, port in pairs), key=lambda port: top.pins[port][axis])
    ports = dict(pairs)
    if [ports[name] for name in lane_order] != top_order:
        first = next(index for index, (name, port) in enumerate(zip(lane_order, top_order)) if ports[name] != port)
        fail(f"{instance}: at position {first + 1} along the edge the lane has {lane_order[first]}, "
             f"and the top has {top_order[first]}")
    spacing = min(abs(lane.pins[a][axis] - lane.pins[b][axis]) for a, b in zip(lane_order, lane_order[1:]))
    for name, port in pairs:
        offset = top.pins[port][axis] - origin - lane.pins[name][axis]
        if 2 * abs(offset) >= spacing:
            fail(f"{instance}/{name}: the top's {port} stands {microns(top, offset)} um off the lane's pin")
    return len(pairs)


def reaches(top, connections, receiver, hops=4):
    """Whether a net's connections reach the receiver, directly or through up to HOPS buffers
    of the top's own (a repair buffer between the lane's pin and the receiver). Returns the
    buffers passed, or None."""
    if any(inst.startswith(receiver + "/") for inst, _ in connections):
        return []
    if hops == 0:
        return None
    for inst, pin in connections:
        if inst in top.buffers:
            for net, others in top.buffer_nets.items():
                if (inst, pin) in others:
                    continue
                if any(other == inst for other, _ in others):
                    passed = reaches(top, others, receiver, hops - 1)
                    if passed is not None:
                        return [inst] + passed
    return None


buffered = []


def check_receivers(lane, top, instance, lane_pins, receiver):
    """Checks that the top's net at each north pin of a lane copy comes from that lane's
    receiver, directly or through repair buffers, and that its wiring lands on the pin where
    the lane's own layout has it."""
    _, origin_x, origin_y, _ = top.components[instance]
    by_pin = {}
    for net, (connections, shapes) in top.nets.items():
        for inst, pin in connections:
            if inst == instance:
                by_pin[pin] = (net, connections, shapes)
    landed = 0
    for name in lane_pins:
        if name not in by_pin:
            fail(f"{instance}/{name}: no net of the top reaches it")
            continue
        net, connections, shapes = by_pin[name]
        passed = reaches(top, connections, receiver)
        if passed is None:
            fail(f"{instance}/{name}: net {net} does not reach {receiver}")
            continue
        if passed:
            buffered.append(f"{instance}/{name} through {', '.join(passed)}")
        layer = lane.pins[name]["layer"]
        rects = [(rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y)
                 for pin_layer, rect in lane.pins[name]["rects"] if pin_layer == layer]
        if any(touches(shape, layer, rect) for shape in shapes for rect in rects):
            landed += 1
            continue
        edge = origin_y + lane.die[3]
        ends = sorted({x for layers, (x0, y0), (x1, y1) in shapes if layer in layers
                       for x, y in ((x0, y0), (x1, y1)) if abs(y - edge) <= top.scale // 10})
        where = ", ".join(f"x = {microns(top, x - origin_x)} um" for x in ends) or "nowhere on the edge"
        fail(f"{instance}/{name}: net {net} meets the lane's north edge at {where}, and the lane's pin "
             f"stands at x = {microns(lane, lane.pins[name]['x'])} um")
    return landed


lane = read_def(args.lane_def)
if lane.die[:2] != (0, 0):
    sys.exit(f"pin_order: {lane.design}'s outline starts at {lane.die[:2]}, not at its origin")
lane_edges = edges(lane)
top = read_def(args.top_def, masters={args.lane})
lane_instances = sorted(top.components, key=lambda name: top.components[name][1])
if not lane_instances:
    sys.exit(f"pin_order: the top holds no {args.lane}")

if args.rst:
    write_rst(args.rst, [lane, top])
    print(f"pin_order: wrote {args.rst}")

# LEVELS
# Each lane copy meets the top at three edges: its SerDes pins stand over the top's south ports
# (lane_data[b] over lane_data_L[b]), its north word pins are wired to its receiver, and lane 0's
# ring and scan inputs face the top's west ports of the same names.
south = [name for _, name in lane_edges["south"]]
north = [name for _, name in lane_edges["north"]]
west = [name for _, name in lane_edges["west"]]
checked = {"south": 0, "west": 0}
landed = 0
for instance in lane_instances:
    orientation = top.components[instance][3]
    index = re.search(r"(\d+)$", instance)
    if orientation != "N" or not index:
        fail(f"{instance}: orientation {orientation} or its name gives no lane number, so its pins are not checked")
        continue
    index = index.group(1)
    checked["south"] += check_straight(
        lane, top, instance, south, lambda name: re.sub(r"^([^\[]+)", rf"\g<1>_{index}", name), "x")
    landed += check_receivers(lane, top, instance, north, f"u_receiver{index}")
checked["west"] += check_straight(lane, top, lane_instances[0], west, lambda name: name, "y")

print(f"pin_order: {len(lane_instances)} copies of {args.lane} in {args.top}, {checked['south']} south pins and "
      f"{checked['west']} west pins of {lane_instances[0]} checked, {landed} of {len(lane_instances) * len(north)} "
      f"north pins reached by their receiver's wire")
if buffered:
    print(f"pin_order: {len(buffered)} north pins reach their receiver through repair buffers of the top:")
    for text in buffered:
        print(f"  {text}")
if failures:
    print(f"pin_order: {args.top} and {args.lane} FAIL ({len(failures)} failures)")
    for text in failures[:20]:
        print(f"  {text}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    sys.exit(1)
print(f"pin_order: {args.top} and {args.lane} PASS")
