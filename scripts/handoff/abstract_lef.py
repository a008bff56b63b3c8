#!/usr/bin/env python3
"""Finish the block's LEF abstract and check it against the layout's pins.

The abstract from the router blocks every layer in use over the whole die,
TopMetal1 included, where it would cover the supply straps. We keep the die
blocked on the lower layers and block TopMetal1 only around the straps, with
the layer's spacing, so that the chip's grid can land on them. TopMetal2 is
left to the chip and must carry nothing.
"""
import argparse
import re
import sys

SUPPLY_LAYER = 'TopMetal1'
CHIP_LAYER = 'TopMetal2'


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def layer_spacing(tech_lef, layer):
    text = open(tech_lef).read()
    match = re.search(r'^LAYER\s+%s\s*$(.*?)^END\s+%s' % (layer, layer), text, re.S | re.M)
    if not match:
        fail(f"{tech_lef} has no layer {layer}")
    spacing = re.search(r'^\s*SPACING\s+([0-9.]+)\s*;', match.group(1), re.M)
    if not spacing:
        fail(f"{tech_lef}: layer {layer} has no SPACING")
    return float(spacing.group(1))


def read_pins(path):
    """Layout pins: {name: {'use': SIGNAL|POWER|GROUND, 'shapes': [(layer, box)]}}."""
    pins = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 8:
            fail(f"{path}:{number}: unread line: {line.rstrip()}")
        name, use, _, layer = words[:4]
        box = tuple(round(float(word), 3) for word in words[4:])
        pins.setdefault(name, {'use': use, 'shapes': []})['shapes'].append((layer, box))
    return pins


def parse_macro(text):
    """Pins and obstructions of the single macro."""
    macros = re.findall(r'^MACRO\s+(\S+)', text, re.M)
    if macros != ['pujili_ldpc']:
        fail(f"abstract holds macros {macros}, not pujili_ldpc alone")
    size = re.search(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;', text, re.M)
    if not size:
        fail("abstract has no SIZE")
    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1\n', text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r'USE\s+(\S+)\s*;', body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r'\s*LAYER\s+(\S+)\s*;', line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r'\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', line)
            if rect:
                shapes.append((layer, tuple(round(float(word), 3) for word in rect.groups())))
        pins[name] = {'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes}
    obstruction = re.search(r'^  OBS\n(.*?)^  END\n', text, re.S | re.M)
    if not obstruction:
        fail("abstract has no OBS section")
    return (float(size.group(1)), float(size.group(2))), pins, obstruction


def strap_gaps(width, height, straps, spacing):
    """Rectangles of the die that keep the spacing from every upright strap."""
    columns = sorted(straps)
    for box in columns:
        if box[2] - box[0] > box[3] - box[1]:
            fail(f"{SUPPLY_LAYER} supply shape {box} is not upright")
    low = min(box[1] for box in columns) - spacing
    high = max(box[3] for box in columns) + spacing
    rects = [(0, 0, width, low), (0, high, width, height)]
    left = 0.0
    for box in columns:
        if box[0] - spacing > left:
            rects.append((left, low, box[0] - spacing, high))
        left = max(left, box[2] + spacing)
    if left < width:
        rects.append((left, low, width, high))
    for box in columns:
        if box[1] - spacing > low:
            rects.append((box[0] - spacing, low, box[2] + spacing, box[1] - spacing))
        if box[3] + spacing < high:
            rects.append((box[0] - spacing, box[3] + spacing, box[2] + spacing, high))
    return [tuple(round(value, 3) for value in rect) for rect in rects]


def edge(box, width, height):
    x1, y1, x2, y2 = box
    if y2 >= height:
        return 'north'
    if y1 <= 0:
        return 'south'
    if x1 <= 0:
        return 'west'
    if x2 >= width:
        return 'east'
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--abstract', required=True, help='LEF from write_abstract_lef')
    parser.add_argument('--pins', required=True, help='pin shapes of the layout')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    text = open(options.abstract).read()
    (width, height), pins, obstruction = parse_macro(text)
    layout = read_pins(options.pins)

    # Pins against the layout: the same names, layers and shapes
    if set(pins) != set(layout):
        fail(f"pins only in the abstract: {sorted(set(pins) - set(layout))[:10]}, "
             f"only in the layout: {sorted(set(layout) - set(pins))[:10]}")
    for name, pin in pins.items():
        if sorted(pin['shapes']) != sorted(layout[name]['shapes']):
            fail(f"pin {name}: abstract {sorted(pin['shapes'])[:3]} against layout {sorted(layout[name]['shapes'])[:3]}")
        if any(layer == CHIP_LAYER for layer, _ in pin['shapes']):
            fail(f"pin {name} has a shape on {CHIP_LAYER}")
    supplies = {name: pin for name, pin in pins.items() if pin['use'] in ('POWER', 'GROUND')}
    if sorted(supplies) != ['VDD', 'VSS']:
        fail(f"supply pins {sorted(supplies)}, not VDD and VSS")
    for name, pin in supplies.items():
        if {layer for layer, _ in pin['shapes']} != {SUPPLY_LAYER}:
            fail(f"supply pin {name} is not on {SUPPLY_LAYER} alone")

    # Signal pins sit on an edge
    by_edge = {}
    for name, pin in pins.items():
        if name in supplies:
            continue
        for layer, box in pin['shapes']:
            side = edge(box, width, height)
            if side is None:
                fail(f"pin {name} on {layer} {box} is off the die edge")
            by_edge.setdefault((side, layer), 0)
            by_edge[(side, layer)] += 1

    # Obstructions: whole die on the lower layers, TopMetal1 round the straps
    layers = re.findall(r'^\s*LAYER\s+(\S+)\s*;', obstruction.group(1), re.M)
    if SUPPLY_LAYER not in layers:
        fail(f"abstract has no obstruction on {SUPPLY_LAYER}")
    spacing = layer_spacing(options.tech_lef, SUPPLY_LAYER)
    straps = [box for pin in supplies.values() for _, box in pin['shapes']]
    kept = []
    current = None
    for line in obstruction.group(1).splitlines():
        layer_match = re.match(r'\s*LAYER\s+(\S+)\s*;', line)
        if layer_match:
            current = layer_match.group(1)
        if current in (SUPPLY_LAYER, CHIP_LAYER):
            continue
        kept.append(line)
    gaps = strap_gaps(width, height, straps, spacing)
    kept.append(f"    LAYER {SUPPLY_LAYER} ;")
    kept.extend(f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in gaps)
    finished = text[:obstruction.start(1)] + '\n'.join(kept) + '\n' + text[obstruction.end(1):]
    header = "# written by scripts/handoff/abstract_lef.py from the router's abstract\n"
    # the tool's stamp stays out of the view that is handed over
    finished = ''.join(line for line in finished.splitlines(True) if 'generated-by:' not in line)
    with open(options.out, 'w') as file:
        file.write(header + finished)

    print(f"abstract {width:g} x {height:g} um, {len(pins) - len(supplies)} signal pins:")
    for (side, layer), count in sorted(by_edge.items()):
        print(f"  {side:6} {layer:10} {count}")
    print(f"supplies: " + ', '.join(f"{name} {len(pin['shapes'])} straps on {SUPPLY_LAYER}" for name, pin in sorted(supplies.items())))
    print(f"obstructions: {', '.join(layer for layer in layers if layer not in (SUPPLY_LAYER, CHIP_LAYER))} over the die; "
          f"{SUPPLY_LAYER} in {len(gaps)} rectangles {spacing:g} um clear of the straps; nothing on {CHIP_LAYER}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
