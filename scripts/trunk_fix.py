#!/usr/bin/env python3
"""Routed-layout ECO of the clock trunks: widens tapers and stacks pin accesses.

The router leaves two kinds of trunk exception (runs/route_07_trunk_attempts.rst):
default-width tapers of a Metal4 or Metal5 trunk next to a pin access, and
lateral runs on Metal3 between a pin access and a trunk a track or so away.
This script rewrites the routes of the trunk nets in a routed DEF:

- taper: a default-width wire piece on a trunk layer takes the net's
  double width, where the wider piece keeps the trunk spacing (twice the
  layer's minimum) to every shape of every other net, pin and obstruction,
  and leaves no gap under the minimum spacing to its own net's metal;
- stack: where a pin access climbs to Metal3 and runs sideways on Metal3,
  further than the layer's landing length, to the via up to the trunk
  (within a micron, on the same row), the via is moved onto the pin
  access's stack and the run's Metal3 is replaced by a landing patch of the
  layer's minimum area. The stack then meets the trunk through a
  double-width Metal4 piece along the old run, or, where that piece has no
  room and the trunk is on Metal5, through a via up to the Metal5 trunk,
  whose end moves along the row onto the stack, with a landing patch on
  Metal4. Every new piece keeps the trunk spacing (Metal4, Metal5 wires) or
  the minimum spacing (landing patches) to other nets, and leaves no narrow
  gap to its own net.

Nothing else changes: every other net, via and piece of wire is written as
read. The output lists every change, and the count of each kind and of the
places left as they were, with the reason. The router's checks of the
rewritten layout follow in the flow's step.
"""
import argparse
import re
import sys
from collections import defaultdict

import trunk_segments as ts

GRID = 5000
ROUTE = re.compile(r"^(\s*)(\+ ROUTED |NEW )(\S+)( TAPER)? (.*?)\s*$")
POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)"
WIRE = re.compile(rf"^{POINT} {POINT}$")
VIA = re.compile(rf"^{POINT} (\S+)$")
PATCH = re.compile(rf"^{POINT} RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")


class Index:
    """Shapes of the layout by layer and grid cell, each with its net (None: no net)."""

    def __init__(self, layers):
        self.layers = layers
        self.cells = defaultdict(list)

    def add(self, layer, box, net):
        if layer not in self.layers:
            return
        for cx in range(box[0] // GRID, box[2] // GRID + 1):
            for cy in range(box[1] // GRID, box[3] // GRID + 1):
                self.cells[(layer, cx, cy)].append((box, net))

    def clear(self, layer, box, net, gap):
        """True when no shape of another net (or of no net) lies closer than gap."""
        x1, y1, x2, y2 = box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap
        for cx in range(x1 // GRID, x2 // GRID + 1):
            for cy in range(y1 // GRID, y2 // GRID + 1):
                for other, owner in self.cells.get((layer, cx, cy), ()):
                    if owner == net and net is not None:
                        continue
                    if ts.distance(box, other) < gap:
                        return False
        return True

    def notch(self, layer, box, net, gap):
        """True when a shape of the same net lies apart from box but closer than gap."""
        x1, y1, x2, y2 = box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap
        for cx in range(x1 // GRID, x2 // GRID + 1):
            for cy in range(y1 // GRID, y2 // GRID + 1):
                for other, owner in self.cells.get((layer, cx, cy), ()):
                    if owner == net and 0 < ts.distance(box, other) < gap:
                        return True
        return False


def parse_element(line):
    """(indent, lead, layer, taper, kind, data) of one route line, or None."""
    match = ROUTE.match(line)
    if not match:
        return None
    indent, lead, layer, taper, rest = match.groups()
    wire = WIRE.match(rest)
    if wire:
        x1, y1, e1, x2, y2, e2 = wire.groups()
        if "*" in (x1, y1) or e1 or e2:
            return None
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        return indent, lead, layer, bool(taper), "wire", (x1, y1, x2, y2)
    via = VIA.match(rest)
    if via:
        x, y, extension, name = via.groups()
        if "*" in (x, y) or extension:
            return None
        return indent, lead, layer, bool(taper), "via", (int(x), int(y), name)
    patch = PATCH.match(rest)
    if patch:
        x, y, extension, *rect = patch.groups()
        if "*" in (x, y) or extension:
            return None
        return indent, lead, layer, bool(taper), "patch", (int(x), int(y), *map(int, rect))
    return None


def box_of_wire(data, half):
    x1, y1, x2, y2 = data
    if x1 == x2:
        return (x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half)
    return (min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="trunk nets, as the trunk report's session lists them")
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule of the trunk nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return fix(arguments)
    except (ts.ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: trunk ECO not made: {type(error).__name__} {error}")
        return 1


def fix(arguments):
    tech = {"layers": {}, "order": [], "lef_vias": {}, "macros": {}}
    for path in arguments.lef:
        ts.read_lef(path, tech)
    scale = None
    with open(arguments.def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
                break
    if scale is None:
        raise ts.ReadError(f"no UNITS line in {arguments.def_file}")
    layout = ts.Layout(tech, scale)
    index_of, routing = ts.routing_index(tech)
    trunk_names = set()
    with open(arguments.nets) as source:
        for line in source:
            if line.strip():
                trunk_names.add(line.split("\t")[0])
    if not trunk_names:
        raise ts.ReadError(f"no trunk net in {arguments.nets}")

    def rule_spacing(name, width):
        layer = tech["layers"][name]
        rows = layer["table"][1] if layer["table"] else [(0, [min(layer["spacing"])])]
        value = rows[0][1][0]
        for row_width, values in rows:
            if width >= row_width * scale:
                value = values[0]
        return round(value * scale)

    def default_width(name):
        return round(tech["layers"][name]["width"] * scale)

    layers = {"Metal2", "Metal3", "Metal4", "Metal5"}
    index = Index(layers)

    # Every shape of the layout, with its net
    def add_net(name, connections, shapes, vias):
        for layer, box, kind, width in shapes:
            index.add(layer, box, name)
        for via, x, y in vias:
            for layer, box in layout.vias[via]:
                index.add(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), name)

    def add_other(name, shapes, vias):
        add_net(name, None, shapes, vias)

    def add_special(shapes):
        for layer, box in shapes:
            index.add(layer, box, None)

    def add_component(instance, placement):
        master, x, y, orient = placement
        macro = tech["macros"].get(master)
        if macro is None:
            raise ts.ReadError(f"no LEF macro {master}")
        shapes = [(None, shape) for shape in macro["obs"]]
        for pin, pin_shapes in macro["pins"].items():
            shapes.extend((pin, shape) for shape in pin_shapes)
        for pin, shape in shapes:
            for layer, box in ts.place_rects(macro, orient, x, y, [shape], scale):
                # A pin's net is not known here: every pin shape is an obstacle
                index.add(layer, box, None)

    ts.read_def(arguments.def_file, layout, trunk_names, add_net, add_other, add_special, add_component)
    for name, (net, boxes) in layout.pins.items():
        for layer, box in boxes:
            index.add(layer, box, net)

    ndr = layout.rules.get(arguments.rule)
    if not ndr:
        raise ts.ReadError(f"no rule {arguments.rule} in the DEF")
    wide = {layer: ndr[layer] for layer in ("Metal4", "Metal5")}
    trunk_gap = {layer: 2 * rule_spacing(layer, default_width(layer)) for layer in wide}
    landing = {name: round(tech["layers"][name]["area"] / tech["layers"][name]["width"] * scale) for name in layers}
    counts = defaultdict(int)
    changes = []

    def pad(via, layer):
        for pad_layer, box in layout.vias[via]:
            if pad_layer == layer:
                return box
        raise ts.ReadError(f"via {via} has no pad on {layer}")

    def rewrite(name, lines):
        elements = [parse_element(line) for line in lines]
        drop = set()
        added = []
        edits = {}

        # Stacks: short Metal3 runs between a pin access and the trunk
        vias_at = defaultdict(list)
        for number, element in enumerate(elements):
            if element and element[4] == "via":
                x, y, via = element[5]
                vias_at[(x, y)].append((element[2], via, number))
        on_layer = defaultdict(list)
        for number, element in enumerate(elements):
            if element:
                on_layer[element[2]].append((number, element))
        m3_spacing = rule_spacing("Metal3", default_width("Metal3"))
        m4_spacing = rule_spacing("Metal4", default_width("Metal4"))

        def landing_patch(x, y, pads, direction, layer):
            """Rectangle of the layer's landing length over the pads, running towards the trunk."""
            left = min(box[0] for box in pads)
            right = max(box[2] for box in pads)
            bottom = min(box[1] for box in pads)
            top = max(box[3] for box in pads)
            length = landing[layer]
            half = default_width(layer) // 2
            if direction > 0:
                rect = (left, min(-half, bottom), left + length, max(half, top))
            else:
                rect = (right - length, min(-half, bottom), right, max(half, top))
            if rect[2] - rect[0] > length or rect[0] > left or rect[2] < right:
                return None
            return rect

        for (x, y), at in list(vias_at.items()):
            via2 = [entry for entry in at if entry[0] == "Metal2"]
            via1 = [entry for entry in at if entry[0] == "Metal1"]
            if not via2 or not via1 or any(entry[0] == "Metal3" for entry in at):
                continue
            # The nearest via up from Metal3 on the same row, within a micron
            candidates = sorted(((abs(px - x), px) for (px, py), entries in vias_at.items()
                                 if py == y and 0 < abs(px - x) <= scale
                                 and any(entry[0] == "Metal3" for entry in entries)))
            if not candidates:
                continue
            xt = candidates[0][1]
            direction = 1 if xt > x else -1
            target = [entry for entry in vias_at[(xt, y)] if entry[0] == "Metal3"]
            if len(target) != 1 or any(entry[0] in ("Metal1", "Metal2") for entry in vias_at[(xt, y)]):
                counts["stack skipped: the trunk's via is shared"] += 1
                continue
            low, high = min(x, xt), max(x, xt)
            run, other = [], False
            for number, element in on_layer["Metal3"]:
                kind, data = element[4], element[5]
                if kind == "wire":
                    x1, y1, x2, y2 = data
                    if y1 == y2 == y and low <= min(x1, x2) and max(x1, x2) <= high:
                        run.append(number)
                    elif ts.touch(box_of_wire(data, 100), (low, y, high, y)):
                        other = True
                elif kind == "patch":
                    px, py = data[0], data[1]
                    if py == y and px in (x, xt):
                        run.append(number)
                    elif ts.touch((px + data[2], py + data[3], px + data[4], py + data[5]), (low, y, high, y)):
                        other = True
                elif kind == "via":
                    px, py, _ = data
                    if (px, py) not in ((x, y), (xt, y)) and low <= px <= high and py == y:
                        other = True
            covered = sum(abs(elements[number][5][2] - elements[number][5][0]) for number in run
                          if elements[number][4] == "wire")
            if other or covered != high - low:
                counts["stack skipped: run not alone on its row"] += 1
                continue
            via3_name = target[0][1]
            via3_line = target[0][2]
            # Only a run that the landing length does not cover is a lateral run
            old = [box_of_wire(elements[number][5], default_width("Metal3") // 2) if elements[number][4] == "wire"
                   else patch_box(elements[number]) for number in run]
            for px, via in ((x, via2[0][1]), (xt, via3_name)):
                box = pad(via, "Metal3")
                old.append((px + box[0], y + box[1], px + box[2], y + box[3]))
            extent = ts.bounding(old)
            if max(extent[2] - extent[0], extent[3] - extent[1]) <= landing["Metal3"]:
                continue
            indent = elements[via3_line][0]
            rect3 = landing_patch(x, y, [pad(via2[0][1], "Metal3"), pad(via3_name, "Metal3")], direction, "Metal3")
            if rect3 is None:
                counts["stack skipped: no landing patch fits"] += 1
                continue
            patch3 = (x + rect3[0], y + rect3[1], x + rect3[2], y + rect3[3])
            if not index.clear("Metal3", patch3, name, m3_spacing) or index.notch("Metal3", patch3, name, m3_spacing):
                counts["stack skipped: no room for the Metal3 landing"] += 1
                continue
            target_pad = pad(via3_name, "Metal4")
            target_box = (xt + target_pad[0], y + target_pad[1], xt + target_pad[2], y + target_pad[3])
            m4_at_target = [number for number, element in on_layer["Metal4"] if element[4] != "via"
                            and (touches_point(element, xt, y) or element[4] == "patch"
                                 and ts.touch(patch_box(element), target_box))]
            m4_wire_at_target = [number for number in m4_at_target if elements[number][4] == "wire"]
            via4_at_target = [entry for entry in vias_at[(xt, y)] if entry[0] == "Metal4"]
            m5_wire_at_target = [number for number, element in on_layer["Metal5"]
                                 if element[4] == "wire" and touches_point(element, xt, y)]
            if not m4_at_target and not via4_at_target:
                counts["stack skipped: nothing on Metal4 at the run's end"] += 1
                continue
            via3_pad = pad(via3_name, "Metal4")
            via3_box = (x + via3_pad[0], y + via3_pad[1], x + via3_pad[2], y + via3_pad[3])

            # First choice: a double-width Metal4 piece along the run
            half = wide["Metal4"] // 2
            bridge = (low - half, y - half, high + half, y + half)
            new_lines = None
            wide_spacing = rule_spacing("Metal4", wide["Metal4"])
            # A Metal4 wire of the net along the same row: the piece is made
            # by moving that wire's end, never laid over it
            along = [number for number, element in on_layer["Metal4"] if element[4] == "wire"
                     and element[5][1] == y == element[5][3]
                     and min(element[5][0], element[5][2]) < high and max(element[5][0], element[5][2]) > low]
            if index.clear("Metal4", bridge, name, trunk_gap["Metal4"]) \
                    and not index.notch("Metal4", bridge, name, wide_spacing) and not along:
                new_lines = [f"{indent}NEW Metal4 ( {x} {y} ) ( {xt} * )"]
                new_shapes = [("Metal4", bridge), ("Metal4", via3_box)]
                kind = "stack on Metal4"
                removed = []
            elif index.clear("Metal4", bridge, name, trunk_gap["Metal4"]) \
                    and not index.notch("Metal4", bridge, name, wide_spacing) and len(along) == 1 \
                    and not elements[along[0]][3] and touches_point(elements[along[0]], xt, y):
                # The wire takes in the whole run, and keeps its own span
                element = elements[along[0]]
                first = min(x, element[5][0], element[5][2])
                last = max(x, element[5][0], element[5][2])
                edits[along[0]] = f"{element[0]}{element[1]}Metal4 ( {first} {y} ) ( {last} * )"
                new_lines = []
                new_shapes = [("Metal4", bridge), ("Metal4", via3_box)]
                kind = "stack on Metal4"
                removed = []
            elif along:
                counts["stack skipped: a Metal4 wire of the net lies along the run"] += 1
                continue
            else:
                # Second choice, for a trunk on Metal5: up to Metal5 on the pin's
                # stack, the trunk's end moved along the run onto it
                half5 = wide["Metal5"] // 2
                bridge5 = (low - half5, y - half5, high + half5, y + half5)
                via4_name = via4_at_target[0][1] if via4_at_target else "Via4_YX"
                if via4_name not in layout.vias:
                    raise ts.ReadError(f"no via {via4_name}")
                if not index.clear("Metal5", bridge5, name, trunk_gap["Metal5"]) \
                        or index.notch("Metal5", bridge5, name, rule_spacing("Metal5", wide["Metal5"])):
                    counts["stack skipped: no room on Metal4 or Metal5"] += 1
                    continue
                pads4 = [via3_pad, pad(via4_name, "Metal4")]
                bottom = min(box[1] for box in pads4)
                top = max(box[3] for box in pads4)
                rect4 = None
                length = landing["Metal4"]
                left4 = min(box[0] for box in pads4)
                right4 = max(box[2] for box in pads4)
                options = [(-100, low4, 100, low4 + length)
                           for low4 in (-length // 2, bottom, top - length)]
                options.append((left4, bottom, left4 + length, top) if direction > 0
                               else (right4 - length, bottom, right4, top))
                for candidate in options:
                    box4 = (x + candidate[0], y + candidate[1], x + candidate[2], y + candidate[3])
                    if candidate[1] <= bottom and candidate[3] >= top and candidate[0] <= left4 and candidate[2] >= right4 \
                            and index.clear("Metal4", box4, name, m4_spacing) \
                            and not index.notch("Metal4", box4, name, m4_spacing):
                        rect4 = candidate
                        break
                if rect4 is None:
                    counts["stack skipped: no room for the Metal4 landing"] += 1
                    continue
                # The Metal5 trunk ends at the run's end and goes on away from the pin
                ends = []
                for number, element in on_layer["Metal5"]:
                    if element[4] != "wire" or element[3] or element[5][1] != y or element[5][3] != y:
                        continue
                    x1, _, x2, _ = element[5]
                    if xt in (x1, x2) and (min(x1, x2) - x) * direction >= 0 and (max(x1, x2) - x) * direction >= 0:
                        ends.append(number)
                passing = [number for number, element in on_layer["Metal5"] if element[4] == "wire"
                           and element[5][1] == y == element[5][3] and min(element[5][0], element[5][2]) <= x
                           and x <= max(element[5][0], element[5][2]) and touches_point(element, xt, y)]
                if m4_wire_at_target or not passing and len(ends) != 1:
                    counts["stack skipped: no Metal5 trunk ending at the run"] += 1
                    continue
                if not passing:
                    # The trunk's end moves along the run to the pin's stack
                    x1, _, x2, _ = elements[ends[0]][5]
                    far = x2 if x1 == xt else x1
                    element = elements[ends[0]]
                    edits[ends[0]] = f"{element[0]}{element[1]}Metal5 ( {far} {y} ) ( {x} * )"
                else:
                    # The trunk passes the pin's stack: where it ends at the
                    # run's end, that end comes back to the stack
                    at_target = [number for number, element in on_layer["Metal5"]
                                 if element[4] != "via" and touches_point(element, xt, y)]
                    for number in passing:
                        element = elements[number]
                        x1, _, x2, _ = element[5]
                        if xt in (x1, x2) and at_target == [number]:
                            far = x2 if x1 == xt else x1
                            taper = " TAPER" if element[3] else ""
                            edits[number] = f"{element[0]}{element[1]}Metal5{taper} ( {far} {y} ) ( {x} * )"
                new_lines = [f"{indent}NEW Metal4 ( {x} {y} ) {via4_name}",
                             f"{indent}NEW Metal4 ( {x} {y} ) RECT ( {rect4[0]} {rect4[1]} {rect4[2]} {rect4[3]} )"]
                new_shapes = [("Metal5", bridge5), ("Metal4", (x + rect4[0], y + rect4[1], x + rect4[2], y + rect4[3]))]
                removed = [number for number in m4_at_target if elements[number][4] == "patch"] \
                    + [entry[2] for entry in via4_at_target]
                kind = "stack on Metal5"
            drop.update(run)
            drop.update(removed)
            edits[via3_line] = f"{indent}NEW Metal3 ( {x} {y} ) {via3_name}"
            added.extend(new_lines)
            added.append(f"{indent}NEW Metal3 ( {x} {y} ) RECT ( {rect3[0]} {rect3[1]} {rect3[2]} {rect3[3]} )")
            for layer, box in new_shapes + [("Metal3", patch3)]:
                index.add(layer, box, name)
            counts[kind] += 1
            counts["stack"] += 1
            changes.append(f"{kind}: {name} ({x / scale:.3f} {y / scale:.3f}) to ({xt / scale:.3f} {y / scale:.3f})")

        # Tapers: default-width trunk wire pieces take the double width
        for number, element in enumerate(elements):
            if not element or number in drop or not element[3] or element[4] != "wire" or element[2] not in wide:
                continue
            layer = element[2]
            half = wide[layer] // 2
            box = box_of_wire(element[5], half)
            if not index.clear(layer, box, name, trunk_gap[layer]):
                counts["taper skipped: too near another net"] += 1
                continue
            if index.notch(layer, box, name, rule_spacing(layer, wide[layer])):
                counts["taper skipped: would leave a narrow gap in its own net"] += 1
                continue
            indent, lead = element[0], element[1]
            x1, y1, x2, y2 = element[5]
            end = f"( {x2} * )" if y1 == y2 else f"( * {y2} )"
            edits[number] = f"{indent}{lead}{layer} ( {x1} {y1} ) {end}"
            index.add(layer, box, name)
            counts["taper"] += 1
            changes.append(f"taper {name} {layer} ({x1 / scale:.3f} {y1 / scale:.3f}) ({x2 / scale:.3f} {y2 / scale:.3f})")

        out = []
        for number, line in enumerate(lines):
            if number not in drop:
                out.append(edits.get(number, line))
        # New elements go after the last route line; the first route line
        # left opens the route
        route_lines = [number for number, line in enumerate(out) if ROUTE.match(line)]
        if not route_lines:
            raise ts.ReadError(f"net {name}: no route line left")
        out[route_lines[-1] + 1:route_lines[-1] + 1] = added
        first = True
        for number, line in enumerate(out):
            match = ROUTE.match(line)
            if match:
                indent, lead = match.group(1), match.group(2)
                out[number] = indent + ("+ ROUTED " if first else "NEW ") + line[len(indent) + len(lead):]
                first = False
        return out

    # Second pass: the DEF again, with the trunk nets' routes rewritten
    with open(arguments.def_file) as source, open(arguments.out, "w") as sink:
        in_nets = False
        block = None
        for line in source:
            text = line.rstrip("\n")
            words = text.split()
            if not in_nets:
                sink.write(line)
                if words[:1] == ["NETS"]:
                    in_nets = True
                continue
            if block is None:
                if words[:1] == ["-"] and words[1] in trunk_names:
                    block = [text]
                    if text.rstrip().endswith(";"):
                        raise ts.ReadError(f"net {words[1]} on one line")
                    continue
                if words[:2] == ["END", "NETS"]:
                    in_nets = False
                sink.write(line)
                continue
            block.append(text)
            if text.rstrip().endswith(";"):
                name = block[0].split()[1]
                # The closing ';' stands alone or ends the last line
                tail = block[-1]
                body = block[:-1] if tail.strip() == ";" else block[:-1] + [tail.rstrip()[:-1].rstrip()]
                result = rewrite(name, body)
                for out_line in result:
                    sink.write(out_line + "\n")
                sink.write(" ;\n" if tail.strip() != ";" else tail + "\n")
                block = None
    for change in changes:
        print(change)
    for key in sorted(counts):
        print(f"{key}: {counts[key]}")
    print(f"trunk ECO: {counts['stack']} pin accesses stacked, {counts['taper']} tapers widened")
    return 0


def patch_box(element):
    x, y, dx1, dy1, dx2, dy2 = element[5]
    return (x + dx1, y + dy1, x + dx2, y + dy2)


def touches_point(element, x, y):
    kind, data = element[4], element[5]
    if kind == "wire":
        x1, y1, x2, y2 = data
        return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)
    if kind == "patch":
        return data[0] + data[2] <= x <= data[0] + data[4] and data[1] + data[3] <= y <= data[1] + data[5]
    return data[0] == x and data[1] == y


if __name__ == "__main__":
    sys.exit(main())
