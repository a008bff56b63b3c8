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
  gap to its own net;
- stack from Metal2: where a pin access runs along Metal2, further than the
  landing length, from the pin's via to the vias up to Metal4, those vias
  move down onto the pin's via with their Metal3 patches, the run gives way
  to a Metal2 landing patch, and the Metal4 above reaches the stack at
  double width (the Metal4 trunk's end moves onto it, or a new piece joins
  it to the via up to Metal5).

Rip mode (--rip FILE): a shape of another signal net does not stop a change;
the net is named in FILE instead, and every other signal net within the
trunk spacing of a double-width trunk wire too. The flow's router then takes
up those nets' wires and routes them again with the trunks held
(tools/trunk_reroute.tcl), and the script runs again on the result. With
--rip-trunks, another trunk net in the way is named too, and the router
routes it again under the trunk rule with the other trunks held.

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
# Longest lateral run at a pin access that the stack takes in, in microns
RUN_REACH = 3
# Owners of shapes that belong to no net of the DEF's NETS section
SPECIAL = "(special net)"
CELL = "(cell pin or obstruction)"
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
        # Rip mode: nets that may be taken up and routed again, those taken
        # up, and those that the change under test would take up
        self.rippable = None
        self.ripped = set()
        self.pending = set()
        self.blocker = None

    def begin(self):
        self.pending = set()
        self.blocker = None

    def commit(self):
        self.ripped |= self.pending
        self.pending = set()

    def add(self, layer, box, net):
        if layer not in self.layers:
            return
        for cx in range(box[0] // GRID, box[2] // GRID + 1):
            for cy in range(box[1] // GRID, box[3] // GRID + 1):
                self.cells[(layer, cx, cy)].append((box, net))

    def clear(self, layer, box, net, gap):
        """True when no shape of another net (or of no net) lies closer than gap.

        In rip mode a shape of a net that may be routed again does not count:
        the net joins the nets that the change under test takes up."""
        x1, y1, x2, y2 = box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap
        found = set()
        for cx in range(x1 // GRID, x2 // GRID + 1):
            for cy in range(y1 // GRID, y2 // GRID + 1):
                for other, owner in self.cells.get((layer, cx, cy), ()):
                    if owner == net and net is not None or owner in self.ripped:
                        continue
                    if ts.distance(box, other) < gap:
                        if self.rippable is None or owner is None or owner not in self.rippable:
                            self.blocker = (layer, owner)
                            return False
                        found.add(owner)
        self.pending |= found
        return True

    def notch(self, layer, box, net, gap, ignore=()):
        """True when a shape of the same net lies apart from box but closer than gap.

        Shapes in ignore (those that the change moves or takes away) do not count.
        The shape found is kept in notch_box."""
        x1, y1, x2, y2 = box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap
        for cx in range(x1 // GRID, x2 // GRID + 1):
            for cy in range(y1 // GRID, y2 // GRID + 1):
                for other, owner in self.cells.get((layer, cx, cy), ()):
                    if owner == net and other not in ignore and 0 < ts.distance(box, other) < gap:
                        self.notch_box = other
                        return True
        return False


def gap_fill(box, other, least):
    """The rectangle that closes the gap between two boxes facing each other
    over at least the given length, or None."""
    if box[2] < other[0] or other[2] < box[0]:
        if box[3] < other[1] or other[3] < box[1]:
            return None
        low, high = max(box[1], other[1]), min(box[3], other[3])
        if high - low < least:
            return None
        left, right = (box[2], other[0]) if box[2] < other[0] else (other[2], box[0])
        return (left, low, right, high)
    low, high = max(box[0], other[0]), min(box[2], other[2])
    if high - low < least:
        return None
    bottom, top = (box[3], other[1]) if box[3] < other[1] else (other[3], box[1])
    return (low, bottom, high, top)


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
    parser.add_argument("--rip", help="rip mode: other signal nets in the way are taken up; "
                        "their names go to this file, for the router to route them again")
    parser.add_argument("--rip-trunks", action="store_true",
                        help="in rip mode, other trunk nets in the way are taken up too")
    parser.add_argument("--fill-gaps", action="store_true",
                        help="a taper that would leave a narrow gap in its own net fills the gap")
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

    others = set()

    def add_other(name, shapes, vias):
        others.add(name)
        add_net(name, None, shapes, vias)

    def add_special(shapes):
        for layer, box in shapes:
            index.add(layer, box, SPECIAL)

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
                index.add(layer, box, CELL)

    ts.read_def(arguments.def_file, layout, trunk_names, add_net, add_other, add_special, add_component)
    for name, (net, boxes) in layout.pins.items():
        for layer, box in boxes:
            index.add(layer, box, net)

    if arguments.rip:
        index.rippable = others | trunk_names if arguments.rip_trunks else others
    ndr = layout.rules.get(arguments.rule)
    if not ndr:
        raise ts.ReadError(f"no rule {arguments.rule} in the DEF")
    wide = {layer: ndr[layer] for layer in ("Metal4", "Metal5")}
    trunk_gap = {layer: 2 * rule_spacing(layer, default_width(layer)) for layer in wide}
    landing = {name: round(tech["layers"][name]["area"] / tech["layers"][name]["width"] * scale) for name in layers}
    counts = defaultdict(int)
    changes = []
    skipped = []

    def pad(via, layer):
        for pad_layer, box in layout.vias[via]:
            if pad_layer == layer:
                return box
        raise ts.ReadError(f"via {via} has no pad on {layer}")

    def blocked_by():
        """The layer and kind of the shape that stopped the last change tried."""
        if index.blocker is None:
            return "a narrow gap in its own net"
        layer, owner = index.blocker
        kind = owner if owner in (SPECIAL, CELL) else "trunk net" if owner in trunk_names else "signal net"
        return f"{layer}, {kind}"

    def skip(reason, name, x, y):
        counts[reason] += 1
        skipped.append(f"left at {name} ({x / scale:.3f} {y / scale:.3f}): {reason}")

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
            index.begin()
            via2 = [entry for entry in at if entry[0] == "Metal2"]
            via1 = [entry for entry in at if entry[0] == "Metal1"]
            if not via2 or not via1 or any(entry[0] == "Metal3" for entry in at):
                continue
            # The nearest via up from Metal3 on the same row, within a micron
            candidates = sorted(((abs(px - x), px) for (px, py), entries in vias_at.items()
                                 if py == y and 0 < abs(px - x) <= RUN_REACH * scale
                                 and any(entry[0] == "Metal3" for entry in entries)))
            if not candidates:
                continue
            xt = candidates[0][1]
            direction = 1 if xt > x else -1
            target = [entry for entry in vias_at[(xt, y)] if entry[0] == "Metal3"]
            if len(target) != 1 or any(entry[0] in ("Metal1", "Metal2") for entry in vias_at[(xt, y)]):
                skip("stack skipped: the trunk's via is shared", name, x, y)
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
                skip("stack skipped: run not alone on its row", name, x, y)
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
                skip("stack skipped: no landing patch fits", name, x, y)
                continue
            patch3 = (x + rect3[0], y + rect3[1], x + rect3[2], y + rect3[3])
            if not index.clear("Metal3", patch3, name, m3_spacing) or index.notch("Metal3", patch3, name, m3_spacing):
                skip(f"stack skipped: no room for the Metal3 landing ({blocked_by()})", name, x, y)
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
                skip("stack skipped: nothing on Metal4 at the run's end", name, x, y)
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
            index.blocker = None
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
                skip("stack skipped: a Metal4 wire of the net lies along the run", name, x, y)
                continue
            else:
                # Second choice, for a trunk on Metal5: up to Metal5 on the pin's
                # stack, the trunk's end moved along the run onto it
                half5 = wide["Metal5"] // 2
                bridge5 = (low - half5, y - half5, high + half5, y + half5)
                via4_name = via4_at_target[0][1] if via4_at_target else "Via4_YX"
                if via4_name not in layout.vias:
                    raise ts.ReadError(f"no via {via4_name}")
                m4_block = blocked_by()
                index.blocker = None
                if not index.clear("Metal5", bridge5, name, trunk_gap["Metal5"]) \
                        or index.notch("Metal5", bridge5, name, rule_spacing("Metal5", wide["Metal5"])):
                    skip(f"stack skipped: no room on Metal4 ({m4_block}) or Metal5 ({blocked_by()})", name, x, y)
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
                    skip(f"stack skipped: no room for the Metal4 landing ({blocked_by()})", name, x, y)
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
                    skip("stack skipped: no Metal5 trunk ending at the run", name, x, y)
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
            index.commit()
            counts[kind] += 1
            counts["stack"] += 1
            changes.append(f"{kind}: {name} ({x / scale:.3f} {y / scale:.3f}) to ({xt / scale:.3f} {y / scale:.3f})")

        # Stacks from Metal2: a pin access that runs along Metal2 from the
        # pin's via to the vias up to Metal4 (a run in Metal2's own
        # direction). The vias move down onto the pin's via, their Metal3
        # patches with them, the Metal2 run gives way to a landing patch, and
        # the Metal4 above reaches the stack at double width: the Metal4
        # trunk's end moves onto it, or a new double-width piece joins it to
        # the via up to Metal5.
        m2_spacing = rule_spacing("Metal2", default_width("Metal2"))
        for (x, y1), at in list(vias_at.items()):
            index.begin()
            if [entry[0] for entry in at] != ["Metal1"]:
                continue
            via1_line = at[0][2]
            if via1_line in drop or via1_line in edits:
                continue
            runs = [number for number, element in on_layer["Metal2"] if element[4] == "wire"
                    and touches_point(element, x, y1)]
            if len(runs) != 1:
                continue
            run = runs[0]
            rx1, ry1, rx2, ry2 = elements[run][5]
            if rx1 != x or rx2 != x or y1 not in (ry1, ry2) or run in drop or run in edits:
                continue
            y2 = ry2 if ry1 == y1 else ry1
            top = vias_at.get((x, y2), [])
            layers_at_top = sorted(entry[0] for entry in top)
            if layers_at_top not in (["Metal2", "Metal3"], ["Metal2", "Metal3", "Metal4"]):
                continue
            if abs(y2 - y1) > RUN_REACH * scale:
                continue
            # Only a run that the landing length does not cover is a lateral run
            extent = ts.bounding([box_of_wire(elements[run][5], default_width("Metal2") // 2)]
                                 + [(x + box[0], y1 + box[1], x + box[2], y1 + box[3])
                                    for box in [pad(at[0][1], "Metal2")]]
                                 + [(x + box[0], y2 + box[1], x + box[2], y2 + box[3])
                                    for box in [pad(entry[1], "Metal2") for entry in top if entry[0] == "Metal2"]])
            if max(extent[2] - extent[0], extent[3] - extent[1]) <= landing["Metal2"]:
                continue
            involved = [entry[2] for entry in top]
            m2_at_top = [number for number, element in on_layer["Metal2"] if number != run
                         and element[4] != "via" and (touches_point(element, x, y2) if element[4] == "wire"
                                                      else element[5][:2] == (x, y2))]
            m2_at_pin = [number for number, element in on_layer["Metal2"] if number != run
                         and element[4] != "via" and (touches_point(element, x, y1) if element[4] == "wire"
                                                      else element[5][:2] == (x, y1))]
            m3_at_top = [number for number, element in on_layer["Metal3"] if element[4] != "via"
                         and (touches_point(element, x, y2) if element[4] == "wire"
                              else element[5][0] == x and element[5][1] == y2)]
            m4_at_top = [number for number, element in on_layer["Metal4"] if element[4] != "via"
                         and (touches_point(element, x, y2) if element[4] == "wire"
                              else element[5][:2] == (x, y2))]
            if any(elements[number][4] == "wire" for number in m2_at_top + m2_at_pin + m3_at_top):
                skip("stack from Metal2 skipped: other wire at the run's ends", name, x, y1)
                continue
            if any(number in drop or number in edits for number in involved + m2_at_top + m3_at_top + m4_at_top):
                continue
            m4_wires = [number for number in m4_at_top if elements[number][4] == "wire"]
            m4_patches = [number for number in m4_at_top if elements[number][4] == "patch"]
            direction = 1 if y2 > y1 else -1
            half = wide["Metal4"] // 2
            if m4_wires:
                if len(m4_wires) != 1 or elements[m4_wires[0]][3]:
                    skip("stack from Metal2 skipped: no single trunk wire on Metal4 at the run's end", name, x, y1)
                    continue
                element = elements[m4_wires[0]]
                wx1, wy1, wx2, wy2 = element[5]
                if wx1 != x or wx2 != x or (min(wy1, wy2) - y2) * direction < 0 or (max(wy1, wy2) - y2) * direction < 0:
                    skip("stack from Metal2 skipped: no single trunk wire on Metal4 at the run's end", name, x, y1)
                    continue
                far = wy2 if wy1 == y2 else wy1
                m4_line = f"{element[0]}{element[1]}Metal4 ( {x} {y1} ) ( * {far} )"
            elif layers_at_top == ["Metal2", "Metal3", "Metal4"]:
                element = None
                m4_line = f"{elements[involved[0]][0]}NEW Metal4 ( {x} {y1} ) ( * {y2} )"
            else:
                continue
            bridge = (x - half, min(y1, y2) - half, x + half, max(y1, y2) + half)
            if not index.clear("Metal4", bridge, name, trunk_gap["Metal4"]):
                skip(f"stack from Metal2 skipped: no room on Metal4 ({blocked_by()})", name, x, y1)
                continue
            if index.notch("Metal4", bridge, name, rule_spacing("Metal4", wide["Metal4"])):
                skip("stack from Metal2 skipped: no room on Metal4 (a narrow gap in its own net)", name, x, y1)
                continue
            # Shapes that the change moves away from the run's end, or takes
            # away: no gap to them counts
            gone = {"Metal2": set(), "Metal3": set()}
            for entry in top:
                for layer_name, box in layout.vias[entry[1]]:
                    if layer_name in gone and entry[0] in ("Metal2", "Metal3"):
                        gone[layer_name].add((x + box[0], y2 + box[1], x + box[2], y2 + box[3]))
            gone["Metal2"].add(box_of_wire(elements[run][5], default_width("Metal2") // 2))
            for number in m2_at_top:
                gone["Metal2"].add(patch_box(elements[number]) if elements[number][4] == "patch"
                                   else box_of_wire(elements[number][5], default_width("Metal2") // 2))
            for number in m3_at_top:
                gone["Metal3"].add(patch_box(elements[number]))
            # Metal3 patches move with the vias
            moved3 = []
            room = True
            for number in m3_at_top:
                _, _, dx1, dy1, dx2, dy2 = elements[number][5]
                box = (x + dx1, y1 + dy1, x + dx2, y1 + dy2)
                if not index.clear("Metal3", box, name, m3_spacing) \
                        or index.notch("Metal3", box, name, m3_spacing, gone["Metal3"]):
                    room = False
                    break
                moved3.append((number, box, f"{elements[number][0]}NEW Metal3 ( {x} {y1} ) RECT ( {dx1} {dy1} {dx2} {dy2} )"))
            if not room:
                skip(f"stack from Metal2 skipped: no room for the Metal3 patch ({blocked_by()})", name, x, y1)
                continue
            # Metal2: the vias' pads, and a landing patch along the old run
            pads2 = [pad(entry[1], "Metal2") for entry in top if entry[0] == "Metal2"] + [pad(at[0][1], "Metal2")]
            bottom = min(box[1] for box in pads2)
            upper = max(box[3] for box in pads2)
            length = landing["Metal2"]
            half2 = default_width("Metal2") // 2
            if direction > 0:
                rect2 = (-half2, bottom, half2, bottom + length)
            else:
                rect2 = (-half2, upper - length, half2, upper)
            patch2 = (x + rect2[0], y1 + rect2[1], x + rect2[2], y1 + rect2[3])
            new2 = [] if m2_at_pin else [(patch2, f"{elements[involved[0]][0]}NEW Metal2 ( {x} {y1} ) RECT ( {rect2[0]} {rect2[1]} {rect2[2]} {rect2[3]} )")]
            if new2 and (not index.clear("Metal2", patch2, name, m2_spacing)
                         or index.notch("Metal2", patch2, name, m2_spacing, gone["Metal2"])):
                skip(f"stack from Metal2 skipped: no room for the Metal2 landing ({blocked_by()})", name, x, y1)
                continue
            # The change
            drop.add(run)
            drop.update(m2_at_top)
            drop.update(m3_at_top)
            if element is None:
                drop.update(m4_patches)
                added.append(m4_line)
            else:
                edits[m4_wires[0]] = m4_line
                drop.update(m4_patches)
            for entry in top:
                if entry[0] in ("Metal2", "Metal3"):
                    edits[entry[2]] = f"{elements[entry[2]][0]}NEW {entry[0]} ( {x} {y1} ) {entry[1]}"
            added.extend(line for _, _, line in moved3)
            added.extend(line for _, line in new2)
            index.add("Metal4", bridge, name)
            for _, box, _ in moved3:
                index.add("Metal3", box, name)
            for box, _ in new2:
                index.add("Metal2", box, name)
            index.commit()
            counts["stack from Metal2"] += 1
            counts["stack"] += 1
            changes.append(f"stack from Metal2: {name} ({x / scale:.3f} {y1 / scale:.3f}) to ({x / scale:.3f} {y2 / scale:.3f})")

        # Tapers: default-width trunk wire pieces take the double width
        for number, element in enumerate(elements):
            if not element or number in drop or not element[3] or element[4] != "wire" or element[2] not in wide:
                continue
            layer = element[2]
            half = wide[layer] // 2
            box = box_of_wire(element[5], half)
            index.begin()
            if not index.clear(layer, box, name, trunk_gap[layer]):
                skip(f"taper skipped: too near another net ({blocked_by()})", name, element[5][0], element[5][1])
                continue
            fill = None
            if index.notch(layer, box, name, rule_spacing(layer, wide[layer])) and not arguments.fill_gaps:
                skip("taper skipped: would leave a narrow gap in its own net", name, element[5][0], element[5][1])
                continue
            if index.notch(layer, box, name, rule_spacing(layer, wide[layer])):
                # A gap left between the wider taper and the net's own metal
                # is filled, where the fill keeps clear of other nets and
                # leaves no other gap
                other = index.notch_box
                fill = gap_fill(box, other, default_width(layer))
                # the taper as drawn lies inside its wider box
                ignore = (other, box_of_wire(element[5], default_width(layer) // 2))
                if fill is None or not index.clear(layer, fill, name, trunk_gap[layer]) \
                        or index.notch(layer, box, name, rule_spacing(layer, wide[layer]), ignore=ignore) \
                        or index.notch(layer, fill, name, rule_spacing(layer, wide[layer]), ignore=ignore):
                    skip("taper skipped: would leave a narrow gap in its own net", name, element[5][0], element[5][1])
                    continue
            indent, lead = element[0], element[1]
            x1, y1, x2, y2 = element[5]
            end = f"( {x2} * )" if y1 == y2 else f"( * {y2} )"
            edits[number] = f"{indent}{lead}{layer} ( {x1} {y1} ) {end}"
            index.add(layer, box, name)
            if fill is not None:
                added.append(f"{indent}NEW {layer} ( {fill[0]} {fill[1]} ) RECT ( 0 0 {fill[2] - fill[0]} {fill[3] - fill[1]} )")
                index.add(layer, fill, name)
                counts["taper gap filled"] += 1
            index.commit()
            counts["taper"] += 1
            changes.append(f"taper {name} {layer} ({x1 / scale:.3f} {y1 / scale:.3f}) ({x2 / scale:.3f} {y2 / scale:.3f})")

        # Rip mode: other nets' shapes within the trunk spacing of a
        # double-width trunk wire are taken up with their nets
        if index.rippable is not None:
            for number, element in enumerate(elements):
                if not element or number in drop or element[4] != "wire" or element[2] not in wide \
                        or element[3] and number not in edits:
                    continue
                layer = element[2]
                data = parse_element(edits[number])[5] if number in edits else element[5]
                index.begin()
                if index.clear(layer, box_of_wire(data, wide[layer] // 2), name, trunk_gap[layer]):
                    if index.pending:
                        counts["spacing: nets taken up"] += len(index.pending)
                    index.commit()
                else:
                    counts["spacing left: a shape that is not a signal net's"] += 1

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
    if arguments.rip:
        with open(arguments.rip, "w") as sink:
            for net in sorted(index.ripped):
                sink.write(net + "\n")
        clocks = sum(1 for net in index.ripped if net.startswith("clknet"))
        print(f"nets taken up: {len(index.ripped)} ({clocks} clock nets)")
    for change in changes:
        print(change)
    for line in skipped:
        print(line)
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
