#!/usr/bin/env python3
"""Writes a copy of a routed DEF or of a mode's SDC with one fault that a layout report must catch.

    bad_layout.py FAULT GOOD BAD

weak-root  the buffer that the core_clk port drives becomes a sg13g2_buf_1 (DEF)
unrouted   the wires of every net taken out, as before routing (DEF)
period     core_clk at 2.0 ns (SDC)
open-trunk the first via up to Metal4 of the first clock trunk net taken out (DEF)
"""
import re
import sys


def weak_root(text):
    port_net = re.search(r"^    - \S+ \( PIN core_clk \) \( (\S+) A \)", text, re.M)
    if not port_net:
        sys.exit("no buffer on the core_clk port")
    root = re.escape(port_net.group(1))
    text, count = re.subn(rf"^(    - {root} )sg13g2_buf_\d+ ", r"\1sg13g2_buf_1 ", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{port_net.group(1)} is no sg13g2_buf cell")
    return text


def unrouted(text):
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    nets = text[start:end]
    nets, count = re.subn(r"\n +\+ ROUTED [^;]*;", " ;", nets)
    if count == 0:
        sys.exit("no routed net")
    return text[:start] + nets + text[end:]


def open_trunk(text):
    match = re.search(r"NONDEFAULTRULE clock_trunk[^;]*?\n( +NEW Metal3 (?:TAPER )?\( \d+ \d+ \) Via3_\w+ *)\n", text)
    if not match:
        sys.exit("no via up to Metal4 on a clock trunk net")
    return text[:match.start(1)] + text[match.end(1) + 1:]


def period(text):
    text, count = re.subn(r"(create_clock -name core_clk -period )[\d.]+ -waveform \{0 [\d.]+\}",
                          r"\g<1>2.0 -waveform {0 1.0}", text)
    if count != 1:
        sys.exit("no core_clk in the constraints")
    return text


def main():
    faults = {"weak-root": weak_root, "unrouted": unrouted, "period": period, "open-trunk": open_trunk}
    fault, good, bad = sys.argv[1:4]
    if fault not in faults:
        sys.exit(f"unknown fault {fault}")
    with open(good) as source:
        text = faults[fault](source.read())
    with open(bad, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
