#!/usr/bin/env python3
"""Pins of the GDS against the pins of the LEF abstract.

Every LEF pin must have a label of its name on its layer's text purpose,
inside one of its shapes, and pin purpose shapes that cover those shapes. The
top cell must carry no label that the abstract lacks.
"""
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def layer_numbers(map_file):
    """{LEF layer: (GDS layer, pin datatype, label datatype)} from the flow's layer map."""
    pins, labels = {}, {}
    for line in open(map_file):
        words = line.split()
        if len(words) != 4 or words[0].startswith('#'):
            continue
        name, purposes, layer, datatype = words
        if name == 'NAME' and purposes.endswith('/PIN'):
            labels[purposes[:-4]] = (int(layer), int(datatype))
        elif purposes.split(',') == ['PIN', 'LEFPIN']:
            pins[name] = (int(layer), int(datatype))
    return {name: (pins[name][0], pins[name][1], labels[name][1]) for name in pins if name in labels}


def lef_pins(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;', text, re.M)
    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1\n', text, re.S | re.M):
        name, body = match.groups()
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r'\s*LAYER\s+(\S+)\s*;', line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r'\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', line)
            if rect:
                pins.setdefault(name, []).append((layer, [float(word) for word in rect.groups()]))
    if not pins or not size:
        fail(f"{path}: no pins or no SIZE")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--gds', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--map', required=True, help="the flow's LEF/DEF to GDS layer map")
    parser.add_argument('--top', default='pujili_ldpc')
    options = parser.parse_args()

    numbers = layer_numbers(options.map)
    pins = lef_pins(options.lef)
    used = {layer for shapes in pins.values() for layer, _ in shapes}
    if used - set(numbers):
        fail(f"layers {sorted(used - set(numbers))} are not in {options.map}")

    # Only the pin and label layers of the layers that pins use are loaded
    load = db.LoadLayoutOptions()
    mapping = db.LayerMap()
    index = 0
    for name in sorted(used):
        layer, pin, label = numbers[name]
        for datatype in (pin, label):
            mapping.map(db.LayerInfo(layer, datatype), index)
            index += 1
    load.layer_map = mapping
    load.create_other_layers = False
    layout = db.Layout()
    layout.read(options.gds, load)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        fail(f"top cells of the GDS are {tops}, not {options.top}")
    top = layout.cell(options.top)
    dbu = layout.dbu

    labels = {}
    shapes = {}
    for name in used:
        layer, pin, label = numbers[name]
        label_index = layout.find_layer(layer, label)
        pin_index = layout.find_layer(layer, pin)
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
        region = db.Region()
        if pin_index is not None:
            region.insert(top.shapes(pin_index))
        shapes[name] = region.merged()

    missing_label, missing_shape, outside = [], [], []
    for name, rects in pins.items():
        for layer, (x1, y1, x2, y2) in rects:
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            if not (db.Region(box) - shapes[layer]).is_empty():
                missing_shape.append(f"{name} {layer}")
        found = [(layer, position) for layer, position in labels.get(name, [])]
        if not found:
            missing_label.append(name)
            continue
        inside = any(layer == lef_layer and db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu),
                                                   round(y2 / dbu)).contains(position)
                     for layer, position in found for lef_layer, (x1, y1, x2, y2) in rects)
        if not inside:
            outside.append(name)
    extra = sorted(set(labels) - set(pins))

    signal = [name for name in pins if name not in ('VDD', 'VSS')]
    print(f"GDS {options.gds}: top cell {options.top}, {sum(len(v) for v in labels.values())} pin labels")
    print(f"LEF {options.lef}: {len(signal)} signal pins, supplies {sorted(set(pins) - set(signal))}")
    failed = False
    for title, names in (("pins without a label", missing_label), ("pins whose shapes lack pin purpose", missing_shape),
                         ("labels outside their pin", outside), ("labels with no LEF pin", extra)):
        if names:
            failed = True
            print(f"FAIL: {len(names)} {title}: {' '.join(names[:10])}")
    if failed:
        return 1
    print("PASS: every LEF pin is labelled and drawn in the GDS on its layer")
    return 0


if __name__ == '__main__':
    sys.exit(main())
