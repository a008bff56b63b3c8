#!/usr/bin/env python3
"""Folds the layout's copies of clock gates back into their originals.

The layout copies each large clock gate by region (NAME_region1, ...), and
the equivalence checker finds no partner in the RTL for the copies. A copy
is folded into its original only if every input of both reaches the same
net through buffers and inverters, with the same polarity; the copy's output net is then
renamed to the original's and the copy is removed. Anything else is an
error, so a copy that is not a true copy stays and the proof fails.
"""
import argparse
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def net_name(text):
    return text.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()

    # drivers of nets through buffers and inverters
    through = {}
    gates = {}
    for match in CELL.finditer(text):
        cell, name, pins_text = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(pins_text)}
        if cell.startswith("sg13g2_buf_") and "A" in pins and "X" in pins:
            through[pins["X"]] = ("buffer", pins["A"])
        elif cell.startswith("sg13g2_inv_") and "A" in pins and "Y" in pins:
            through[pins["Y"]] = ("inverter", pins["A"])
        elif cell.startswith("sg13g2_slgcp_"):
            gates[name] = (cell, pins, match.span())

    # the net that a chain of buffers and inverters starts from, with the
    # chain's polarity
    def source(net):
        inverted = False
        for _ in range(10000):
            step = through.get(net)
            if step is None:
                return net, inverted
            kind, net = step
            inverted ^= kind == "inverter"
        sys.exit(f"merge_gate_copies: loop of buffers at {net}")

    copies = {}
    for name in gates:
        match = re.match(r"(.*)_region\d+$", name.rstrip())
        if match:
            copies[name] = match.group(1)
    renames = {}
    removed = []
    for copy, original in sorted(copies.items()):
        if original not in gates:
            sys.exit(f"merge_gate_copies: {copy} has no original {original}")
        copy_cell, copy_pins, span = gates[copy]
        original_cell, original_pins, _ = gates[original]
        if copy_cell != original_cell:
            sys.exit(f"merge_gate_copies: {copy} is a {copy_cell}, {original} a {original_cell}")
        for pin in sorted(set(copy_pins) | set(original_pins)):
            if pin == "GCLK":
                continue
            if pin not in copy_pins or pin not in original_pins:
                sys.exit(f"merge_gate_copies: pin {pin} of {copy} or {original} is not connected")
            if source(copy_pins[pin]) != source(original_pins[pin]):
                sys.exit(f"merge_gate_copies: {copy} pin {pin} reaches {source(copy_pins[pin])}, "
                         f"{original} reaches {source(original_pins[pin])}")
        renames[copy_pins["GCLK"]] = original_pins["GCLK"]
        removed.append(span)

    # remove the copies, last first, then rename their outputs
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]
    pattern = re.compile(r"\(\s*(" + "|".join(re.escape(net) for net in renames) + r")(?=\s|\))") if renames else None
    if pattern:
        text = pattern.sub(lambda match: "(" + renames[match.group(1)] + " ", text)

    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"merge_gate_copies: {len(removed)} copies of {len(set(copies.values()))} clock gates folded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
