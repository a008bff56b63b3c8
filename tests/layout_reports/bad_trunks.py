#!/usr/bin/env python3
"""Writes a copy of a routed DEF with four trunk faults, and the report lines that must flag them.

    bad_trunks.py LISTING GOOD BAD EXPECT
"""
import re
import sys

GAP = 0.25


def pattern(text):
    return re.sub(r"([.()\[\]\\*+?{}|^$])", r"\\\1", text)


def read_listing(listing, units):
    """Default widths, and the trunk wires within the rule that have no shape near them."""
    defaults = {}
    found = []
    layer_format = re.compile(r"^(Metal\d)\s+([\d.]+)\s+\S+\s+[\d.]+\s+\S+\s+\S+\s*$")
    wire_format = re.compile(r"^(\S+)\s+trunk\s+(Metal[45])\s+wire\s+([\d.]+)\s+>\S+\s+[\d.]+\s+([\d.]+)\s+"
                             r"\(([\d.]+) ([\d.]+)\) \(([\d.]+) ([\d.]+)\)\s*$")
    with open(listing) as source:
        for line in source:
            match = layer_format.match(line)
            if match:
                defaults[match.group(1)] = round(float(match.group(2)) * units)
            match = wire_format.match(line)
            if match and float(match.group(4)) >= 12:
                box = tuple(round(float(value) * units) for value in match.group(5, 6, 7, 8))
                found.append((match.group(1), match.group(2), round(float(match.group(3)) * units), box))
    return defaults, found


def wire_box(line, half):
    """Layer and box of a one-segment wire line of a routed net, or None."""
    match = re.match(r"^\s*(?:\+ ROUTED|NEW) (Metal\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*;?\s*$", line)
    if not match:
        return None
    x1, y1 = int(match.group(2)), int(match.group(3))
    x2 = x1 if match.group(4) == "*" else int(match.group(4))
    y2 = y1 if match.group(5) == "*" else int(match.group(5))
    return match.group(1), (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def shrink(box, amount):
    return (box[0] + amount, box[1] + amount, box[2] - amount, box[3] - amount)


def main():
    listing, good, bad, expect = sys.argv[1:5]
    with open(good) as source:
        lines = source.readlines()
    units = next(int(line.split()[3]) for line in lines[:100] if line.startswith("UNITS DISTANCE MICRONS"))
    defaults, candidates = read_listing(listing, units)
    if not {"Metal3", "Metal4", "Metal5"} <= set(defaults):
        sys.exit(f"no layer table in {listing}")

    def box_text(box):
        return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value / units for value in box))

    # Net statements of the routed nets
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    heads = {}
    for number in range(start, len(lines)):
        line = lines[number]
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            heads[line.split()[1]] = number

    def find_line(net, layer, width, box):
        number = heads[net] + 1
        while not lines[number].startswith("    - ") and not lines[number].startswith("END NETS"):
            if "TAPER" not in lines[number] and wire_box(lines[number], width // 2) == (layer, box):
                return number
            number += 1
        return None

    chosen = {}
    for net, layer, width, box in candidates:
        number = find_line(net, layer, width, box)
        if number is None:
            continue
        horizontal = box[2] - box[0] > box[3] - box[1]
        if layer == "Metal4" and "layer" not in chosen and not horizontal:
            chosen["layer"] = (net, layer, width, box, number)
        elif layer == "Metal5" and "width" not in chosen:
            chosen["width"] = (net, layer, width, box, number)
        elif layer == "Metal5" and "spacing" not in chosen and horizontal and chosen["width"][0] != net:
            chosen["spacing"] = (net, layer, width, box, number)
        elif layer == "Metal5" and "stub" not in chosen and horizontal and "spacing" in chosen \
                and net not in (chosen["width"][0], chosen["spacing"][0]):
            chosen["stub"] = (net, layer, width, box, number)
        if len(chosen) == 4:
            break
    if len(chosen) != 4:
        sys.exit(f"no trunk wire for each fault in {listing}: found {sorted(chosen)}")

    patterns = []

    # Metal4 wire moved to Metal3 at the default width
    net, layer, width, box, number = chosen["layer"]
    lines[number] = lines[number].replace("Metal4 ", "Metal3 TAPER ", 1)
    moved = shrink(box, (width - defaults["Metal3"]) // 2)
    patterns.append(pattern(f"EXCEPTION {net} Metal3 width {defaults['Metal3'] / units:.3f} spacing ") + r"\S+" +
                    pattern(f" at {box_text(moved)}: layer"))

    # Metal5 wire at the default width
    net, layer, width, box, number = chosen["width"]
    lines[number] = lines[number].replace("Metal5 ", "Metal5 TAPER ", 1)
    narrow = shrink(box, (width - defaults["Metal5"]) // 2)
    patterns.append(pattern(f"EXCEPTION {net} Metal5 width {defaults['Metal5'] / units:.3f} spacing ") + r"\S+" +
                    pattern(f" at {box_text(narrow)}: width"))

    # Wire of a signal net beside a Metal5 wire, GAP from its edge
    net, layer, width, box, number = chosen["spacing"]
    gap = round(GAP * units)
    y = box[3] + gap + defaults["Metal5"] // 2
    x1, x2 = box[0] + units, box[0] + 11 * units
    signal = next(name for name, head in heads.items()
                  if "+ USE SIGNAL" in "".join(lines[head:head + 3]) and "+ ROUTED" in "".join(lines[head:head + 4]))
    number = heads[signal] + 1
    while not lines[number].rstrip().endswith(";"):
        number += 1
    lines[number] = lines[number].rstrip().rstrip(";").rstrip() + "\n" + \
        f"      NEW Metal5 ( {x1} {y} ) ( {x2} * ) ;\n"
    patterns.append(pattern(f"EXCEPTION {net} Metal5 width {width / units:.3f} spacing {GAP:.3f} "
                            f"at {box_text(box)}: ") + ".*spacing")

    # Narrow piece of wire that runs on past the end of a double-width
    # Metal5 wire: only the part inside that wire is judged as the wire
    net, layer, width, box, number = chosen["stub"]
    x, y = box[2] - width // 2, (box[1] + box[3]) // 2
    half = defaults["Metal5"] // 2
    lines[number] = lines[number].rstrip().rstrip(";").rstrip() + "\n" + \
        f"      NEW Metal5 TAPER ( {x} {y} ) ( {x + units} * )" + (" ;\n" if lines[number].rstrip().endswith(";") else "\n")
    stub = (x - half, y - half, x + units + half, y + half)
    patterns.append(pattern(f"EXCEPTION {net} Metal5 width {defaults['Metal5'] / units:.3f} spacing ") + r"\S+" +
                    pattern(f" at {box_text(stub)}: width"))

    with open(bad, "w") as target:
        target.writelines(lines)
    with open(expect, "w") as target:
        target.write("\n".join(patterns) + "\n")
    for fault in ("layer", "width", "spacing", "stub"):
        net, layer, width, box, _ = chosen[fault]
        print(f"{fault}: {net} {layer} {box_text(box)}")


if __name__ == "__main__":
    main()
