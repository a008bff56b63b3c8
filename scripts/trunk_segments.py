#!/usr/bin/env python3
"""Pin accesses, trunk wires and exceptions of the clock trunks in a routed DEF."""
import argparse
import math
import re
import sys
from collections import defaultdict

GRID = 5000


class ReadError(Exception):
    pass


# LEF

BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "PIN", "PORT", "OBS", "UNITS", "SITE", "PROPERTYDEFINITIONS",
          "NONDEFAULTRULE", "SPACING", "BEGINEXT", "ARRAY"}


def read_lef(path, tech):
    stack = []
    words = []
    with open(path) as source:
        for line in source:
            line_words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not line_words:
                continue
            if not words:
                key = line_words[0].upper()
                if key == "END":
                    if stack:
                        stack.pop()
                    continue
                if key in BLOCKS and ";" not in line_words:
                    name = line_words[1] if len(line_words) > 1 else ""
                    stack.append((key, name))
                    start_block(key, name, stack, tech)
                    continue
            words.extend(line_words)
            while ";" in words:
                end = words.index(";")
                lef_statement(words[:end], stack, tech)
                words = words[end + 1:]
    if stack or words:
        raise ReadError(f"{path} ends inside {stack[-1][0] if stack else 'a statement'}")


def start_block(key, name, stack, tech):
    if key == "LAYER" and len(stack) == 1:
        tech["layers"][name] = {"name": name, "type": None, "width": None, "area": None, "spacing": [],
                                "table": None}
        if name not in tech["order"]:
            tech["order"].append(name)
    elif key == "VIA" and len(stack) == 1:
        tech["lef_vias"][name] = []
    elif key == "MACRO":
        tech["macros"][name] = {"size": None, "pins": defaultdict(list), "obs": []}
    tech["current_layer"] = None


def lef_statement(words, stack, tech):
    if not words or not stack:
        return
    key = words[0].upper()
    kinds = [kind for kind, _ in stack]
    block, name = stack[-1]
    if block == "LAYER" and len(stack) == 1:
        layer = tech["layers"][name]
        if key == "TYPE":
            layer["type"] = words[1]
        elif key == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif key == "AREA":
            layer["area"] = float(words[1])
        elif key == "SPACING" and len(words) == 2:
            layer["spacing"].append(float(words[1]))
        elif key == "SPACINGTABLE" and len(words) > 2 and words[1] == "PARALLELRUNLENGTH":
            run_lengths, rows, position = [], [], 2
            while position < len(words) and words[position] != "WIDTH":
                run_lengths.append(float(words[position]))
                position += 1
            while position < len(words):
                values = [float(value) for value in words[position + 2:position + 2 + len(run_lengths)]]
                rows.append((float(words[position + 1]), values))
                position += 2 + len(run_lengths)
            layer["table"] = (run_lengths, rows)
    elif key == "LAYER":
        tech["current_layer"] = words[1]
    elif key in ("RECT", "POLYGON"):
        numbers = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)]
        if key == "RECT":
            numbers = numbers[-4:]
            box = [min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3])]
        else:
            xs, ys = numbers[0::2], numbers[1::2]
            box = [min(xs), min(ys), max(xs), max(ys)]
        layer = tech["current_layer"]
        if kinds == ["VIA"]:
            tech["lef_vias"][name].append((layer, box))
        elif "MACRO" in kinds:
            macro = tech["macros"][stack[kinds.index("MACRO")][1]]
            if "OBS" in kinds:
                macro["obs"].append((layer, box))
            elif "PIN" in kinds:
                macro["pins"][stack[kinds.index("PIN")][1]].append((layer, box))
    elif block == "MACRO" and key == "SIZE":
        tech["macros"][name]["size"] = (float(words[1]), float(words[3]))
    elif block == "MACRO" and key == "ORIGIN" and (float(words[1]), float(words[2])) != (0, 0):
        raise ReadError(f"macro {name} has its origin off (0, 0)")


# DEF

ORIENT = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}


def place_rects(macro, orient, x, y, shapes, scale):
    """Instance shapes in DEF units for a placement at (x, y)."""
    a, b, c, d = ORIENT[orient]
    width, height = macro["size"]
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), (width, height))]
    shift_x = x - min(corner[0] for corner in corners) * scale
    shift_y = y - min(corner[1] for corner in corners) * scale
    placed = []
    for layer, (x1, y1, x2, y2) in shapes:
        p = (a * x1 + b * y1, c * x1 + d * y1)
        q = (a * x2 + b * y2, c * x2 + d * y2)
        placed.append((layer, (round(min(p[0], q[0]) * scale + shift_x), round(min(p[1], q[1]) * scale + shift_y),
                               round(max(p[0], q[0]) * scale + shift_x), round(max(p[1], q[1]) * scale + shift_y))))
    return placed


def section_statements(lines, first):
    """Statements of a DEF section, each as a token list, from the line after its header."""
    words = []
    for line in lines:
        if line.startswith("END ") and not words:
            return
        count = line.count(";")
        if count == 0:
            words.extend(line.split())
            continue
        line_words = line.split()
        if count == 1 and line_words[-1] == ";":
            words.extend(line_words)
            yield words
            words = []
            continue
        for word in line.replace(";", " ; ").split():
            words.append(word)
            if word == ";":
                yield words
                words = []
    raise ReadError(f"DEF ends inside section {first}")


def via_rule_pads(words):
    """Metal pads of a DEF via generated from a via rule."""
    options = {}
    position = 0
    while position < len(words):
        if words[position] == "+":
            key = words[position + 1]
            values = []
            position += 2
            while position < len(words) and words[position] != "+":
                values.append(words[position])
                position += 1
            options[key] = values
        else:
            position += 1
    if "VIARULE" not in options:
        pads = []
        for key, values in options.items():
            if key == "RECT":
                numbers = [int(value) for value in values if re.match(r"^-?\d+$", value)]
                pads.append((values[0], numbers))
        if not pads:
            raise ReadError(f"via {words[1]} has no geometry")
        return pads
    cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
    space_x, space_y = (int(value) for value in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    bottom, _, top = options["LAYERS"]
    origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
    offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    pads = []
    for layer, enclosure_x, enclosure_y, dx, dy in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                    (top, top_x, top_y, offset[2], offset[3])):
        half_x = array_x // 2 + enclosure_x
        half_y = array_y // 2 + enclosure_y
        pads.append((layer, [origin_x + dx - half_x, origin_y + dy - half_y,
                             origin_x + dx + half_x, origin_y + dy + half_y]))
    return pads


class Layout:
    def __init__(self, tech, scale):
        self.tech = tech
        self.scale = scale
        self.vias = {}
        for name, pads in tech["lef_vias"].items():
            self.vias[name] = [(layer, [round(value * scale) for value in box]) for layer, box in pads]
        self.rules = {}
        self.components = {}
        self.pins = {}


def routing_index(tech):
    routing = [name for name in tech["order"] if tech["layers"][name]["type"] == "ROUTING"]
    return {name: position for position, name in enumerate(routing)}, routing


def parse_route(words, start, layout, rule, default_width, shapes, vias):
    """Wires, patches and vias of a routed net from words[start:] up to the next '+' section."""
    position = start
    layer = None
    taper = False
    points = []
    ndr = layout.rules.get(rule, {}) if rule else {}
    count = len(words)

    def width_of(name):
        if not taper and name in ndr:
            return ndr[name]
        if name not in default_width:
            raise ReadError(f"no width for layer {name}")
        return default_width[name]

    while position < count:
        token = words[position]
        if token == "+" or token == ";":
            break
        if token == "NEW":
            layer, taper, points = None, False, []
            position += 1
            continue
        if layer is None:
            layer = token
            position += 1
            continue
        if token == "TAPER":
            taper = True
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            if token == "TAPERRULE":
                taper = True
            position += 2
        elif token == "VIRTUAL":
            # No wire to a virtual point, which starts the next piece
            x = points[-1][0] if words[position + 2] == "*" else int(words[position + 2])
            y = points[-1][1] if words[position + 3] == "*" else int(words[position + 3])
            points = [(x, y, None)]
            position += 5
        elif token == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = points[-1][0] if values[0] == "*" and points else None
            y = points[-1][1] if values[1] == "*" and points else None
            try:
                x = int(values[0]) if x is None else x
                y = int(values[1]) if y is None else y
                extension = int(values[2]) if len(values) > 2 else None
            except ValueError:
                raise ReadError(f"point {' '.join(values)} not read")
            if points:
                x0, y0, extension0 = points[-1]
                width = width_of(layer)
                half = width // 2
                start_extension = half if extension0 is None else extension0
                end_extension = half if extension is None else extension
                if x0 == x:
                    low, high = min(y0, y), max(y0, y)
                    low_ext, high_ext = (start_extension, end_extension) if y0 <= y else (end_extension, start_extension)
                    box = (x - half, low - low_ext, x + half, high + high_ext)
                elif y0 == y:
                    low, high = min(x0, x), max(x0, x)
                    low_ext, high_ext = (start_extension, end_extension) if x0 <= x else (end_extension, start_extension)
                    box = (low - low_ext, y - half, high + high_ext, y + half)
                else:
                    raise ReadError(f"diagonal wire on {layer}")
                shapes.append((layer, box, "wire", width))
            points.append((x, y, extension))
            position = close + 1
        elif token == "RECT":
            if not points or words[position + 1] != "(":
                raise ReadError("patch without a point")
            x, y, _ = points[-1]
            dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
            box = (x + dx1, y + dy1, x + dx2, y + dy2)
            shapes.append((layer, box, "patch", min(box[2] - box[0], box[3] - box[1])))
            position += 7
        else:
            via = layout.vias.get(token)
            if via is None or not points:
                raise ReadError(f"token {token} not read in a route")
            x, y, _ = points[-1]
            vias.append((token, x, y))
            layers = [pad_layer for pad_layer, _ in via]
            others = [name for name in layers if name != layer and name in default_width]
            position += 1
            if position < count and words[position] in ORIENT:
                if words[position] != "N":
                    raise ReadError(f"via {token} turned {words[position]} not read")
                position += 1
            if others:
                layer = others[-1]
    return position


NET_PROPERTIES = {"SOURCE", "USE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                  "FREQUENCY", "XTALK", "SHIELDNET"}


def read_def(path, layout, trunk_names, on_trunk, on_other, on_special, on_component):
    """Reads the DEF once, handing trunk nets and other shapes to the callbacks."""
    tech = layout.tech
    default_width = {name: round(tech["layers"][name]["width"] * layout.scale)
                     for name in tech["order"] if tech["layers"][name]["type"] == "ROUTING"
                     and tech["layers"][name]["width"]}
    with open(path) as lines:
        for line in lines:
            head = line.split()
            if not head:
                continue
            if head[0] == "UNITS" and int(head[3]) != layout.scale:
                raise ReadError(f"DEF units changed to {head[3]}")
            elif head[0] == "VIAS":
                for words in section_statements(lines, "VIAS"):
                    layout.vias[words[1]] = via_rule_pads(words[:-1])
            elif head[0] == "NONDEFAULTRULES":
                for words in section_statements(lines, "NONDEFAULTRULES"):
                    widths = {}
                    for position, word in enumerate(words):
                        if word == "LAYER" and words[position + 2] == "WIDTH":
                            widths[words[position + 1]] = int(words[position + 3])
                    layout.rules[words[1]] = widths
            elif head[0] == "COMPONENTS":
                for words in section_statements(lines, "COMPONENTS"):
                    name, master = words[1], words[2]
                    for position, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER"):
                            x, y = int(words[position + 2]), int(words[position + 3])
                            orient = words[position + 5]
                            layout.components[name] = (master, x, y, orient)
                            break
            elif head[0] == "PINS":
                for words in section_statements(lines, "PINS"):
                    read_def_pin(words, layout)
            elif head[0] == "SPECIALNETS":
                for words in section_statements(lines, "SPECIALNETS"):
                    read_special_net(words, layout, on_special)
            elif head[0] == "NETS":
                for words in section_statements(lines, "NETS"):
                    name = words[1]
                    connections, rule, position = [], None, 2
                    while position < len(words) and words[position] == "(":
                        close = words.index(")", position)
                        connections.append(tuple(words[position + 1:close]))
                        position = close + 1
                    shapes, vias = [], []
                    trunk = name in trunk_names
                    while position < len(words) and words[position] != ";":
                        if words[position] != "+":
                            raise ReadError(f"net {name}: '{words[position]}' not read")
                        key = words[position + 1]
                        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                            position = parse_route(words, position + 2, layout, rule, default_width, shapes, vias)
                        elif key == "NONDEFAULTRULE":
                            rule = words[position + 2]
                            if rule not in layout.rules:
                                raise ReadError(f"net {name}: no rule {rule}")
                            position += 3
                        elif key in NET_PROPERTIES:
                            position += 2
                            while position < len(words) and words[position] not in ("+", ";"):
                                position += 1
                        else:
                            raise ReadError(f"net {name}: + {key} not read")
                    if trunk:
                        on_trunk(name, connections, shapes, vias)
                    else:
                        on_other(name, shapes, vias)
                for component in layout.components.items():
                    on_component(*component)


def read_def_pin(words, layout):
    name = words[1]
    net = words[words.index("NET") + 1] if "NET" in words else name
    boxes = []
    position = 0
    layer_boxes = []
    while position < len(words):
        if words[position] == "LAYER":
            layer = words[position + 1]
            close = words.index(")", words.index(")", position) + 1)
            values = [int(value) for value in words[position:close] if re.match(r"^-?\d+$", value)]
            layer_boxes.append((layer, values[-4:]))
            position = close
        elif words[position] in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[position + 2]), int(words[position + 3])
            orient = words[position + 5]
            a, b, c, d = ORIENT[orient]
            for layer, (x1, y1, x2, y2) in layer_boxes:
                p = (a * x1 + b * y1, c * x1 + d * y1)
                q = (a * x2 + b * y2, c * x2 + d * y2)
                boxes.append((layer, (x + min(p[0], q[0]), y + min(p[1], q[1]), x + max(p[0], q[0]),
                                      y + max(p[1], q[1]))))
            layer_boxes = []
        position += 1
    layout.pins[name] = (net, boxes)


def read_special_net(words, layout, on_special):
    position = words.index("+") if "+" in words else len(words)
    shapes = []
    layer = None
    width = 0
    points = []
    while position < len(words):
        token = words[position]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, width, points = words[position + 1], int(words[position + 2]), []
            position += 3
        elif token == "(" and layer:
            close = words.index(")", position)
            values = words[position + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            if points:
                x0, y0 = points[-1]
                # Special wires end flush with their points, as the database reads them
                half = width // 2
                if y0 == y:
                    shapes.append((layer, (min(x0, x), y - half, max(x0, x), y + half)))
                elif x0 == x:
                    shapes.append((layer, (x - half, min(y0, y), x + half, max(y0, y))))
                else:
                    raise ReadError(f"special net {words[1]}: diagonal wire on {layer}")
            points.append((x, y))
            position = close + 1
        elif token in layout.vias and points:
            x, y = points[-1]
            for pad_layer, box in layout.vias[token]:
                shapes.append((pad_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            position += 1
        elif token in ("RECT", "POLYGON"):
            end = position + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            numbers = [int(value) for value in words[position + 2:end] if re.match(r"^-?\d+$", value)]
            if len(numbers) < 4:
                raise ReadError(f"special net {words[1]}: {token} not read")
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((words[position + 1], (min(xs), min(ys), max(xs), max(ys))))
            layer, points = None, []
            position = end
        elif token == "VIA":
            raise ReadError(f"special net {words[1]}: VIA not read")
        else:
            position += 1
    on_special(shapes)


# Geometry

def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def clusters(boxes):
    """Groups of touching boxes, as lists of indices."""
    parent = list(range(len(boxes)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    order = sorted(range(len(boxes)), key=lambda item: boxes[item][0])
    active = []
    for item in order:
        box = boxes[item]
        active = [other for other in active if boxes[other][2] >= box[0]]
        for other in active:
            if touch(box, boxes[other]):
                parent[find(item)] = find(other)
        active.append(item)
    groups = defaultdict(list)
    for item in range(len(boxes)):
        groups[find(item)].append(item)
    return list(groups.values())


def covered(box, cover):
    """True when the union of the cover boxes holds every point of box."""
    x1, y1, x2, y2 = box
    parts = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in cover
             if a < x2 and c > x1 and b < y2 and d > y1]
    xs = sorted({x1, x2} | {part[0] for part in parts} | {part[2] for part in parts})
    ys = sorted({y1, y2} | {part[1] for part in parts} | {part[3] for part in parts})
    for low_x, high_x in zip(xs, xs[1:]):
        for low_y, high_y in zip(ys, ys[1:]):
            if not any(part[0] <= low_x and high_x <= part[2] and part[1] <= low_y and high_y <= part[3]
                       for part in parts):
                return False
    return True


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="trunk nets, one a line: net, clock, driver, clock loads")
    parser.add_argument("--layers", nargs="+", default=["Metal4", "Metal5"])
    parser.add_argument("--width-factor", type=float, default=2)
    parser.add_argument("--spacing-factor", type=float, default=2)
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except (ReadError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL: trunk report not made: {type(error).__name__} {error}")
        return 1


def report(arguments):
    tech = {"layers": {}, "order": [], "lef_vias": {}, "macros": {}}
    for path in arguments.lef:
        read_lef(path, tech)
    scale = None
    with open(arguments.def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
                break
    if scale is None:
        raise ReadError(f"no UNITS line in {arguments.def_file}")
    layout = Layout(tech, scale)
    index, routing = routing_index(tech)

    # Layer rules
    for name in arguments.layers:
        if name not in index:
            raise ReadError(f"no routing layer {name} in the LEF")
    limits = {}
    for name in routing:
        layer = tech["layers"][name]
        if layer["width"] is None or layer["area"] is None and index[name] < index[arguments.layers[-1]]:
            raise ReadError(f"layer {name} has no width or area in the LEF")
        if layer["table"]:
            rows = layer["table"][1]
            table = [(round(width * scale), [round(value * scale) for value in values]) for width, values in rows]
        elif layer["spacing"]:
            table = [(0, [round(min(layer["spacing"]) * scale)])]
        else:
            raise ReadError(f"layer {name} has no spacing rule in the LEF")
        width = round(layer["width"] * scale)
        landing = round(layer["area"] / layer["width"] * scale) if layer["area"] else 0
        limits[name] = {"width": width, "table": table, "landing": landing}

    def minimum_spacing(name, width):
        rows = limits[name]["table"]
        value = rows[0][1][0]
        for row_width, values in rows:
            if width >= row_width:
                value = values[0]
        return value

    trunk_info = {}
    with open(arguments.nets) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ReadError(f"line not read in {arguments.nets}: {line.strip()}")
            trunk_info[fields[0]] = fields[1:]
    if not trunk_info:
        raise ReadError(f"no trunk net in {arguments.nets}")

    trunk_layers = set(arguments.layers)
    segments = []
    accesses = []
    routed = {}
    unrouted = []

    def on_trunk(name, connections, shapes, vias):
        routed[name] = True
        if not shapes and not vias:
            unrouted.append(name)
            return
        classify(name, connections, shapes, vias)

    def pin_boxes(connection):
        if connection[0] == "PIN":
            if connection[1] not in layout.pins:
                raise ReadError(f"no port {connection[1]} in the DEF")
            return "PIN " + connection[1], layout.pins[connection[1]][1]
        instance, pin = connection[0], connection[1]
        if instance not in layout.components:
            raise ReadError(f"no instance {instance} in the DEF")
        master, x, y, orient = layout.components[instance]
        macro = tech["macros"].get(master)
        if macro is None or pin not in macro["pins"]:
            raise ReadError(f"no pin {pin} of {master} in the LEF")
        return f"{instance}/{pin}", place_rects(macro, orient, x, y, macro["pins"][pin], scale)

    def classify(name, connections, shapes, vias):
        # Metal of the net on each layer: wire pieces and via pads
        per_layer = defaultdict(list)
        for number, (layer, box, kind, width) in enumerate(shapes):
            per_layer[layer].append((box, ("wire", number)))
        for number, (via, x, y) in enumerate(vias):
            for layer, box in layout.vias[via]:
                if layer in index:
                    per_layer[layer].append(((x + box[0], y + box[1], x + box[2], y + box[3]), ("pad", number, layer)))

        # Groups of touching metal, each a landing shape or not
        group_of = {}
        groups = []
        for layer, items in per_layer.items():
            for members in clusters([box for box, _ in items]):
                boxes = [items[member][0] for member in members]
                low_x, low_y, high_x, high_y = bounding(boxes)
                landing = limits[layer]["landing"]
                groups.append({"layer": layer, "boxes": boxes, "access": None,
                               "wires": [items[m][1][1] for m in members if items[m][1][0] == "wire"],
                               "pads": [items[m][0] for m in members if items[m][1][0] == "pad"],
                               "landing": landing > 0 and max(high_x - low_x, high_y - low_y) <= landing})
                for member in members:
                    group_of[items[member][1]] = len(groups) - 1

        # Groups reached through a via from below
        above = defaultdict(set)
        for number, (via, x, y) in enumerate(vias):
            layers = sorted({layer for layer, _ in layout.vias[via] if layer in index}, key=index.get)
            for lower, upper in zip(layers, layers[1:]):
                above[group_of[("pad", number, lower)]].add(group_of[("pad", number, upper)])

        # Pin accesses: climb from each pin through landing groups
        for connection in connections:
            pin_name, boxes = pin_boxes(connection)
            start = set()
            for layer, pin_box in boxes:
                for position, group in enumerate(groups):
                    if group["layer"] == layer and any(touch(pin_box, other) for other in group["boxes"]):
                        start.add(position)
            if not start:
                raise ReadError(f"net {name}: pin {pin_name} is not reached by its wires")
            access = {"net": name, "pin": pin_name, "groups": set(), "ends": set()}
            front = start
            while front:
                climb = set()
                for position in sorted(front):
                    group = groups[position]
                    if group["access"] is not None:
                        continue
                    if not group["landing"]:
                        kind = "trunk" if group["layer"] in trunk_layers else "lateral run"
                        access["ends"].add(f"{kind} on {group['layer']}")
                        continue
                    group["access"] = access
                    access["groups"].add(position)
                    climb |= above[position]
                front = climb
            layers = {groups[position]["layer"] for position in access["groups"] | start}
            layers |= {end.split()[-1] for end in access["ends"] if end.startswith("trunk")}
            layers = sorted(layers, key=index.get)
            access["layers"] = [layers[0], layers[-1]] if len(layers) > 1 else layers
            wires = [wire for position in access["groups"] for wire in groups[position]["wires"]]
            access["length"] = sum(max(shapes[wire][1][2] - shapes[wire][1][0], shapes[wire][1][3] - shapes[wire][1][1])
                                   for wire in wires)
            access["end_text"] = ", ".join(sorted(access["ends"])) or "no wire above"
            accesses.append(access)

        # Every wire piece in its class. A patch on a trunk layer takes the
        # width of a double-width wire that it touches, since it only fills a
        # notch or an end of that wire. A narrower piece of wire (the router's
        # taper next to a via) that lies wholly inside the double-width wires
        # and the pads of the vias on them adds no metal, and is judged as
        # the wire it lies in.
        for group in groups:
            wide = [shapes[wire][1] for wire in group["wires"] if shapes[wire][2] == "wire"
                    and shapes[wire][3] >= arguments.width_factor * limits[group["layer"]]["width"]]
            outline = wide + [pad for pad in group["pads"] if any(touch(pad, other) for other in wide)]
            for wire in group["wires"]:
                layer, box, kind, width = shapes[wire]
                segment = {"net": name, "layer": layer, "box": box, "kind": kind, "width": width,
                           "spacing": None, "reasons": []}
                if group["access"] is not None:
                    segment["class"] = "access"
                elif layer not in trunk_layers:
                    segment["class"] = "exception"
                    segment["reasons"].append("layer")
                else:
                    segment["class"] = "trunk"
                    filled = kind == "patch" and any(touch(box, other) for other in wide) \
                        or kind == "wire" and bool(wide) and covered(box, outline)
                    if width < arguments.width_factor * limits[layer]["width"]:
                        if not filled:
                            segment["reasons"].append("width")
                        else:
                            segment["within"] = "patch" if kind == "patch" else "inside"
                segments.append(segment)

    # First pass: trunk nets alone
    ignore = lambda *unused: None
    read_def(arguments.def_file, layout, set(trunk_info), on_trunk, ignore, ignore, ignore)
    missing = sorted(set(trunk_info) - set(routed))
    if missing:
        raise ReadError(f"{len(missing)} trunk net(s) not in the DEF, {missing[0]} first")

    # Grid of trunk segments, each widened by the search radius
    radius = {name: 2 * arguments.spacing_factor * minimum_spacing(name, limits[name]["width"]) for name in limits}
    grid = defaultdict(list)
    for number, segment in enumerate(segments):
        reach = radius[segment["layer"]]
        x1, y1, x2, y2 = segment["box"]
        for cell_x in range((x1 - reach) // GRID, (x2 + reach) // GRID + 1):
            for cell_y in range((y1 - reach) // GRID, (y2 + reach) // GRID + 1):
                grid[(segment["layer"], cell_x, cell_y)].append(number)
    occupied = {(cell_x, cell_y) for _, cell_x, cell_y in grid}

    def near(layer, box, net=None):
        x1, y1, x2, y2 = box
        seen = set()
        for cell_x in range(x1 // GRID, x2 // GRID + 1):
            for cell_y in range(y1 // GRID, y2 // GRID + 1):
                for number in grid.get((layer, cell_x, cell_y), ()):
                    segment = segments[number]
                    if number in seen or segment["net"] == net:
                        continue
                    seen.add(number)
                    gap = distance(segment["box"], box)
                    if gap <= radius[layer] and (segment["spacing"] is None or gap < segment["spacing"]):
                        segment["spacing"] = gap
                        segment["neighbour"] = box

    def other_net(name, shapes, vias):
        for layer, box, kind, width in shapes:
            near(layer, box)
        for via, x, y in vias:
            for layer, box in layout.vias[via]:
                near(layer, (x + box[0], y + box[1], x + box[2], y + box[3]))

    def special(shapes):
        for layer, box in shapes:
            near(layer, box)

    own_pins = {}

    def trunk_again(name, connections, shapes, vias):
        for connection in connections:
            own_pins[connection[:2]] = name
        # Shapes of one trunk net are neighbours of every other trunk net
        for number in range(len(shapes)):
            layer, box, kind, width = shapes[number]
            near(layer, box, name)
        for via, x, y in vias:
            for layer, box in layout.vias[via]:
                near(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), name)

    def component(instance, placement):
        master, x, y, orient = placement
        macro = tech["macros"].get(master)
        if macro is None:
            raise ReadError(f"no LEF macro {master}")
        width, height = macro["size"]
        span = round(max(width, height) * scale)
        if not any((cell_x, cell_y) in occupied for cell_x in range(x // GRID, (x + span) // GRID + 1)
                   for cell_y in range(y // GRID, (y + span) // GRID + 1)):
            return
        shapes = list(macro["obs"])
        trunk_pins = []
        for pin, pin_shapes in macro["pins"].items():
            if (instance, pin) in own_pins:
                trunk_pins.append((own_pins[(instance, pin)], pin_shapes))
            else:
                shapes.extend(pin_shapes)
        for layer, box in place_rects(macro, orient, x, y, shapes, scale):
            if layer in index:
                near(layer, box)
        for net, pin_shapes in trunk_pins:
            for layer, box in place_rects(macro, orient, x, y, pin_shapes, scale):
                if layer in index:
                    near(layer, box, net)

    # Second pass: every other shape near a trunk segment
    read_def(arguments.def_file, layout, set(trunk_info), trunk_again, other_net, special, component)
    for name, (net, boxes) in layout.pins.items():
        for layer, box in boxes:
            if layer in index:
                near(layer, box, net)

    # Spacing of the trunk wires
    for segment in segments:
        if segment["class"] != "trunk":
            continue
        required = arguments.spacing_factor * minimum_spacing(segment["layer"], segment["width"])
        if segment["spacing"] is not None and segment["spacing"] < required:
            segment["reasons"].append("spacing")
        if segment["reasons"]:
            segment["class"] = "exception"

    print_report(arguments, trunk_info, segments, accesses, unrouted, limits, minimum_spacing, radius, scale)
    exceptions = [segment for segment in segments if segment["class"] == "exception"]
    failed = False
    if not segments:
        print("FAIL: no routed trunk segment")
        return 1
    if unrouted:
        print(f"FAIL: {len(unrouted)} trunk net(s) without routed wire, {unrouted[0]} first")
        failed = True
    if exceptions:
        counts = {reason: sum(reason in segment["reasons"] for segment in exceptions)
                  for reason in ("layer", "width", "spacing")}
        print(f"FAIL: {len(exceptions)} trunk segment(s) are exceptions (layer {counts['layer']}, "
              f"width {counts['width']}, spacing {counts['spacing']})")
        failed = True
    if not failed:
        print("PASS: every trunk wire on " + "/".join(arguments.layers) + " at double width and spacing")
    return 1 if failed else 0


def print_report(arguments, trunk_info, segments, accesses, unrouted, limits, minimum_spacing, radius, scale):
    um = lambda value: value / scale

    def spacing_text(segment):
        if segment["spacing"] is None:
            return f">{um(radius[segment['layer']]):.2f}"
        # Rounded down, so that a spacing just under the limit never prints as the limit
        return f"{math.floor(segment['spacing']) / scale:.3f}"

    def where(box):
        return f"({um(box[0]):.3f} {um(box[1]):.3f}) ({um(box[2]):.3f} {um(box[3]):.3f})"

    def length(segment):
        x1, y1, x2, y2 = segment["box"]
        return max(x2 - x1, y2 - y1)

    print(f"Trunk segments of {arguments.def_file}")
    print("")
    print("layer      default width  trunk width  min spacing  trunk spacing  landing length")
    for name in limits:
        width = limits[name]["width"]
        spacing = minimum_spacing(name, width)
        trunk = name in arguments.layers
        trunk_width = f"{um(arguments.width_factor * width):.3f}" if trunk else "-"
        trunk_spacing = f"{um(arguments.spacing_factor * spacing):.3f}" if trunk else "-"
        landing = f"{um(limits[name]['landing']):.3f}" if limits[name]["landing"] else "-"
        print(f"{name:10s} {um(width):13.3f}  {trunk_width:>11s}  {um(spacing):11.3f}  {trunk_spacing:>13s}  "
              f"{landing:>14s}")

    print("")
    print("== Pin accesses")
    print(f"{'net':40s} {'pin':50s} {'layers':16s} {'length um':>9s}  above")
    for access in accesses:
        print(f"{access['net']:40s} {access['pin']:50s} {'-'.join(access['layers']) or '-':16s} "
              f"{um(access['length']):9.3f}  {access['end_text']}")

    print("")
    print("== Segments")
    print(f"{'net':40s} {'class':10s} {'layer':8s} {'kind':5s} {'width':>6s} {'spacing':>7s} {'LEF min':>7s} "
          f"{'length um':>9s}  rectangle um  reasons")
    for segment in segments:
        print(f"{segment['net']:40s} {segment['class']:10s} {segment['layer']:8s} {segment['kind']:5s} "
              f"{um(segment['width']):6.3f} {spacing_text(segment):>7s} "
              f"{um(minimum_spacing(segment['layer'], segment['width'])):7.3f} {um(length(segment)):9.3f}  "
              f"{where(segment['box'])}  {' '.join(segment['reasons']) or segment.get('within', '')}")

    print("")
    print("== Exceptions")
    for segment in segments:
        if segment["class"] == "exception":
            nearest = f", nearest shape {where(segment['neighbour'])}" if segment["spacing"] is not None else ""
            print(f"EXCEPTION {segment['net']} {segment['layer']} width {um(segment['width']):.3f} spacing "
                  f"{spacing_text(segment)} at {where(segment['box'])}: {', '.join(segment['reasons'])}{nearest}")

    print("")
    print("== Summary")
    print(f"trunk nets in the DEF: {len(trunk_info)}, {len(unrouted)} without routed wire")
    by_class = defaultdict(lambda: [0, 0])
    for segment in segments:
        by_class[segment["class"]][0] += 1
        by_class[segment["class"]][1] += length(segment)
    print(f"trunk segments: {len(segments)}, {um(sum(length(segment) for segment in segments)):.1f} um")
    ending = defaultdict(int)
    for access in accesses:
        lateral = sorted(end.split()[-1] for end in access["ends"] if end.startswith("lateral"))
        if lateral:
            ending["lateral run on " + lateral[0]] += 1
        elif access["ends"]:
            ending["reach the trunk"] += 1
        else:
            ending["no wire above"] += 1
    print(f"trunk pin accesses: {len(accesses)}, {by_class['access'][0]} segments, "
          f"{um(by_class['access'][1]):.1f} um; " + ", ".join(f"{count} {text}" for text, count in
                                                                   sorted(ending.items())))
    print(f"trunk wires on {'/'.join(arguments.layers)}: {by_class['trunk'][0]} segments, "
          f"{um(by_class['trunk'][1]):.1f} um, within the rule")
    within = defaultdict(int)
    for segment in segments:
        if segment["class"] == "trunk" and "within" in segment:
            within[segment["within"]] += 1
    print(f"narrow pieces judged as the double-width wire they belong to: {within['patch']} patches touching one, "
          f"{within['inside']} wire pieces lying wholly inside the wires and their via pads")
    exceptions = [segment for segment in segments if segment["class"] == "exception"]
    for reason in ("layer", "width", "spacing"):
        chosen = [segment for segment in exceptions if reason in segment["reasons"]]
        print(f"trunk exceptions by {reason}: {len(chosen)} segments, "
              f"{um(sum(length(segment) for segment in chosen)):.1f} um")
    print(f"trunk exceptions: {len(exceptions)} segments, {um(by_class['exception'][1]):.1f} um")


if __name__ == "__main__":
    sys.exit(main())
