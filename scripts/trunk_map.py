#!/usr/bin/env python3
"""Where the trunk report's exceptions lie, what stands next to each, and a map of the core."""
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

from trunk_segments import GRID, Layout, ReadError, distance, place_rects, read_def, read_lef, routing_index

EXCEPTION = re.compile(r"^EXCEPTION (\S+) (\S+) width (\S+) spacing (\S+) at \((\S+) (\S+)\) \((\S+) (\S+)\): "
                       r"([a-z, ]+?)(?:, nearest shape .*)?$")
LEFT_AT = re.compile(r"^left at (\S+) \((\S+) (\S+)\): (.*)$")

# Colours of the map, by what stands next to an exception
COLOURS = {
    "capture-delay leaf": (200, 0, 200),
    "power grid": (220, 30, 30),
    "other trunk": (30, 60, 230),
    "clock leaf": (0, 190, 200),
    "signal net": (0, 150, 60),
    "cell": (240, 150, 0),
    "nothing within reach": (0, 0, 0),
}


def read_exceptions(path, scale):
    exceptions = []
    clean = False
    with open(path) as report:
        for line in report:
            clean = clean or line.startswith("trunk exceptions: 0 segments")
            if not line.startswith("EXCEPTION "):
                continue
            match = EXCEPTION.match(line.strip())
            if not match:
                raise ReadError(f"exception line not read: {line.strip()}")
            net, layer, width, spacing, x1, y1, x2, y2, reasons = match.groups()
            box = tuple(round(float(value) * scale) for value in (x1, y1, x2, y2))
            exceptions.append({"net": net, "layer": layer, "box": box, "reasons": reasons.split(", "),
                               "near": {}})
    if not exceptions and not clean:
        raise ReadError(f"no EXCEPTION line in {path}, and no count of 0")
    return exceptions


def read_left(path, scale):
    """Places where the trunk ECO's last pass left a pin access or taper, with the reason."""
    left = defaultdict(list)
    with open(path) as log:
        lines = log.read().splitlines()
    # The last rewrite follows the layout of the last rerouting round
    start = max((number for number, line in enumerate(lines) if re.match(r"^wrote .*rerouted_\d+\.def", line)),
                default=0)
    for line in lines[start:]:
        match = LEFT_AT.match(line)
        if match:
            net, x, y, reason = match.groups()
            left[net].append((round(float(x) * scale), round(float(y) * scale), reason))
    return left


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the trunk report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="trunk nets, as the trunk report lists them")
    parser.add_argument("--eco-log", help="log of the trunk ECO step, for the reasons it left a place")
    parser.add_argument("--reach", type=float, default=1.0, help="search radius in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixel", type=float, default=3.0, help="um per pixel")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: trunk map not made: {type(error).__name__} {error}")
        return 1


def run(arguments):
    tech = {"layers": {}, "order": [], "lef_vias": {}, "macros": {}}
    for path in arguments.lef:
        read_lef(path, tech)
    scale = None
    die = None
    with open(arguments.def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            if scale and die:
                break
    if scale is None or die is None:
        raise ReadError(f"no UNITS or DIEAREA line in {arguments.def_file}")
    layout = Layout(tech, scale)
    index, _ = routing_index(tech)
    exceptions = read_exceptions(arguments.report, scale)
    with open(arguments.nets) as source:
        trunk_names = {line.split("\t")[0] for line in source if line.strip()}
    if not trunk_names:
        raise ReadError(f"no trunk net in {arguments.nets}")
    if not exceptions:
        print(f"Trunk exceptions of {arguments.def_file}: none")
        return 0
    left = read_left(arguments.eco_log, scale) if arguments.eco_log else {}
    reach = round(arguments.reach * scale)

    # Layers to search: the exception's own, and for a run below the trunk
    # layers also Metal4 and Metal5, where its stack would have gone
    grid = defaultdict(list)
    for number, exception in enumerate(exceptions):
        layers = {exception["layer"]}
        if "layer" in exception["reasons"]:
            layers |= {"Metal4", "Metal5"}
        exception["layers"] = layers
        x1, y1, x2, y2 = exception["box"]
        for layer in layers:
            for cell_x in range((x1 - reach) // GRID, (x2 + reach) // GRID + 1):
                for cell_y in range((y1 - reach) // GRID, (y2 + reach) // GRID + 1):
                    grid[(layer, cell_x, cell_y)].append(number)

    def near(layer, box, kind, owner):
        x1, y1, x2, y2 = box
        seen = set()
        for cell_x in range(x1 // GRID, x2 // GRID + 1):
            for cell_y in range(y1 // GRID, y2 // GRID + 1):
                for number in grid.get((layer, cell_x, cell_y), ()):
                    exception = exceptions[number]
                    if number in seen or owner == exception["net"]:
                        continue
                    seen.add(number)
                    gap = distance(exception["box"], box)
                    if gap <= reach and gap < exception["near"].get(kind, (reach + 1,))[0]:
                        exception["near"][kind] = (gap, layer, owner)

    trunk_pins = {}
    capture_leaves = set()
    macros = []
    straps = set()

    net_cells = {}

    def on_trunk(name, connections, shapes, vias):
        net_cells[name] = {connection[0] for connection in connections if connection[0] != "PIN"}
        for connection in connections:
            trunk_pins[connection[:2]] = name
            if re.match(r"read_capture_eco_\d+_buffer$", connection[0]):
                capture_leaves.add(name)
        for layer, box, kind, width in shapes:
            near(layer, box, "other trunk", name)
            near(layer, box, "other trunk's wire", name)
        for via, x, y in vias:
            for layer, box in layout.vias[via]:
                near(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), "other trunk", name)
                near(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), "other trunk's via", name)

    def on_other(name, shapes, vias):
        # A clock net that is not a trunk drives registers: a leaf
        kind = "clock leaf" if re.match(r"(clknet_|read_tree_|sram_read_clock_|read_clock_eco_|read_capture_eco_)", name) \
            else "signal net"
        for layer, box, _, width in shapes:
            near(layer, box, kind, name)
        for via, x, y in vias:
            for layer, box in layout.vias[via]:
                near(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), kind, name)

    def on_special(shapes):
        for layer, box in shapes:
            if layer == "TopMetal1" and box[3] - box[1] > box[2] - box[0]:
                straps.add(((box[0] + box[2]) // 2, box[2] - box[0]))
            if layer in index:
                near(layer, box, "power grid", None)

    occupied = {(cell_x, cell_y) for _, cell_x, cell_y in grid}

    def on_component(instance, placement):
        master, x, y, orient = placement
        macro = tech["macros"].get(master)
        if macro is None:
            raise ReadError(f"no LEF macro {master}")
        width, height = macro["size"]
        if master.startswith("RM_IHPSG13"):
            if orient in ("R90", "R270", "E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + round(width * scale), y + round(height * scale)))
        span = round(max(width, height) * scale)
        if not any((cell_x, cell_y) in occupied for cell_x in range(x // GRID, (x + span) // GRID + 1)
                   for cell_y in range(y // GRID, (y + span) // GRID + 1)):
            return
        shapes = list(macro["obs"])
        for pin, pin_shapes in macro["pins"].items():
            if (instance, pin) not in trunk_pins:
                shapes.extend(pin_shapes)
        for layer, box in place_rects(macro, orient, x, y, shapes, scale):
            if layer in index:
                near(layer, box, "cell", instance)

    read_def(arguments.def_file, layout, trunk_names, on_trunk, on_other, on_special, on_component)

    # What stands next to each exception
    for exception in exceptions:
        if exception["net"] in capture_leaves:
            exception["cause"] = "capture-delay leaf"
        elif exception["near"]:
            kinds = [kind for kind in exception["near"] if kind in COLOURS]
            exception["cause"] = min(kinds, key=lambda kind: exception["near"][kind][0])
        else:
            exception["cause"] = "nothing within reach"
        x = (exception["box"][0] + exception["box"][2]) // 2
        y = (exception["box"][1] + exception["box"][3]) // 2
        # A trunk next to a trunk: the other pin of the same tree cell, or another cell's
        exception["same cell"] = False
        if exception["cause"] == "other trunk":
            owner = exception["near"]["other trunk"][2]
            exception["same cell"] = bool(net_cells.get(exception["net"], set()) & net_cells.get(owner, set()))
            wire = exception["near"].get("other trunk's wire", (reach + 1,))[0]
            via = exception["near"].get("other trunk's via", (reach + 1,))[0]
            exception["trunk shape"] = "via" if via <= wire else "wire"
        exception["strap"] = min((abs(x - centre) - half_width // 2 for centre, half_width in straps),
                                 default=None)
        exception["sram"] = min((distance(box, (x, y, x, y)) for box in macros), default=None)
        places = left.get(exception["net"], [])
        nearest = min(places, key=lambda place: abs(place[0] - x) + abs(place[1] - y), default=None)
        if nearest and abs(nearest[0] - x) + abs(nearest[1] - y) <= 5 * scale:
            exception["left"] = nearest[2]
        else:
            exception["left"] = "-"

    # Tables
    total = len(exceptions)
    print(f"Trunk exceptions of {arguments.def_file}: {total} segments")
    print(f"search reach {arguments.reach} um; strap columns {len(straps)}; SRAMs {len(macros)}")
    print("\n== By kind and what stands nearest (same layer; Metal4/Metal5 too for a run below them)")
    kinds = ("layer", "width", "spacing")
    causes = list(COLOURS)
    print(f"{'nearest':24s} " + " ".join(f"{kind:>8s}" for kind in kinds) + f" {'segments':>9s}")
    for cause in causes:
        row = [sum(cause == exception["cause"] and kind in exception["reasons"] for exception in exceptions)
               for kind in kinds]
        count = sum(cause == exception["cause"] for exception in exceptions)
        if count:
            print(f"{cause:24s} " + " ".join(f"{value:8d}" for value in row) + f" {count:9d}")

    beside_trunk = [exception for exception in exceptions if exception["cause"] == "other trunk"]
    print(f"of {len(beside_trunk)} next to another trunk, {sum(e['same cell'] for e in beside_trunk)} next to "
          "a trunk that shares a tree cell with it (the cell's other pin); nearest shape a via pad "
          f"{sum(e.get('trunk shape') == 'via' for e in beside_trunk)}, a wire "
          f"{sum(e.get('trunk shape') == 'wire' for e in beside_trunk)}")

    print("\n== Beside the power grid (any power shape within reach)")
    beside = [exception for exception in exceptions if "power grid" in exception["near"]]
    print(f"{len(beside)} segments, on " + ", ".join(f"{layer} {count}" for layer, count in sorted(
        Counter(exception["layer"] for exception in beside).items())))
    print("distance to the centre line of the nearest TopMetal1 strap, less its half width:")
    bands = Counter()
    for exception in exceptions:
        gap = exception["strap"]
        if gap is None:
            bands["no strap"] += 1
        else:
            um = gap / scale
            bands["within 3 um" if um <= 3 else "3 to 10 um" if um <= 10 else "over 10 um"] += 1
    for band in ("within 3 um", "3 to 10 um", "over 10 um", "no strap"):
        if bands[band]:
            print(f"  {band:12s} {bands[band]:6d}")
    print("distance to the nearest SRAM:")
    bands = Counter()
    for exception in exceptions:
        um = exception["sram"] / scale if exception["sram"] is not None else None
        bands["no SRAM" if um is None else "within 20 um" if um <= 20 else "20 to 100 um" if um <= 100
              else "over 100 um"] += 1
    for band in ("within 20 um", "20 to 100 um", "over 100 um", "no SRAM"):
        if bands[band]:
            print(f"  {band:12s} {bands[band]:6d}")

    print("\n== Reason that the trunk ECO gave at the place (same net, within 5 um)")
    for reason, count in Counter(exception["left"] for exception in exceptions).most_common():
        print(f"{count:6d}  {reason}")

    print("\n== Nets with the most exceptions")
    by_net = Counter(exception["net"] for exception in exceptions)
    for net, count in by_net.most_common(15):
        cause = Counter(exception["cause"] for exception in exceptions if exception["net"] == net).most_common(1)
        print(f"{count:6d}  {net}  ({cause[0][0]})")
    print(f"nets with an exception: {len(by_net)}; capture-delay leaves: {len(capture_leaves)}")

    print("\n== Examples of each kind (net, layer, reasons, place um: nearest shape's owner and gap um)")
    for cause in causes:
        for exception in [item for item in exceptions if item["cause"] == cause][:4]:
            x1, y1 = exception["box"][0] / scale, exception["box"][1] / scale
            nearest = exception["near"].get(cause)
            owner = f"{nearest[2] or 'power'} {nearest[0] / scale:.3f}" if nearest else "-"
            print(f"  {cause:22s} {exception['net']} {exception['layer']} {','.join(exception['reasons'])} "
                  f"({x1:.2f} {y1:.2f}): {owner}")

    print("\n== Squares of 250 um with the most exceptions (lower left corner, um)")
    squares = Counter((exception["box"][0] // (250 * scale), exception["box"][1] // (250 * scale))
                      for exception in exceptions)
    for (column, row), count in squares.most_common(10):
        share = Counter(exception["cause"] for exception in exceptions
                        if (exception["box"][0] // (250 * scale), exception["box"][1] // (250 * scale))
                        == (column, row))
        print(f"{count:6d}  ({column * 250:5d} {row * 250:5d})  " +
              ", ".join(f"{cause} {value}" for cause, value in share.most_common()))

    # Map: SRAMs grey, strap columns pale, an exception a square in the colour of its neighbour
    step = arguments.pixel * scale
    width = int((die[2] - die[0]) / step) + 1
    height = int((die[3] - die[1]) / step) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x1, y1, x2, y2, colour):
        column_low = max(0, int((x1 - die[0]) / step))
        column_high = min(width - 1, int((x2 - die[0]) / step))
        row_low = max(0, int((die[3] - y2) / step))
        row_high = min(height - 1, int((die[3] - y1) / step))
        for row in range(row_low, row_high + 1):
            for column in range(column_low, column_high + 1):
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for centre, strap_width in straps:
        paint(centre - strap_width // 2, die[1], centre + strap_width // 2, die[3], (225, 225, 235))
    for box in macros:
        paint(*box, (170, 170, 170))
    for exception in sorted(exceptions, key=lambda item: item["cause"] == "nothing within reach", reverse=True):
        x = (exception["box"][0] + exception["box"][2]) // 2
        y = (exception["box"][1] + exception["box"][3]) // 2
        half = 2 * step
        paint(x - half, y - half, x + half, y + half, COLOURS[exception["cause"]])
    paint(die[0], die[1], die[2], die[1] + step, (0, 0, 0))
    paint(die[0], die[3] - step, die[2], die[3], (0, 0, 0))
    paint(die[0], die[1], die[0] + step, die[3], (0, 0, 0))
    paint(die[2] - step, die[1], die[2], die[3], (0, 0, 0))
    write_png(arguments.png, pixels, width, height)
    print(f"\nmap: {arguments.png}, {width} x {height} pixels at {arguments.pixel} um; colours: " +
          ", ".join(f"{cause} rgb{colour}" for cause, colour in COLOURS.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
