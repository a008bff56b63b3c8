#!/usr/bin/env python3
"""Write a copy of an OpenRCX rules file with every capacitance scaled.

Sign-off extracts its slow corner with the kit's nominal rules and 1.12 times
their capacitance, resistance unchanged. The routed ECO extracts with this
copy so that it repairs the same wire loads.
"""
import argparse
import sys


def scale_rules(lines, factor):
    table = None
    scaled = 0
    out = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words and words[0] == "Metal":
            # Metal N OVER|UNDER|DIAGUNDER|RESOVER ...
            if len(words) < 3:
                raise ValueError(f"line {number}: table header without a kind: {line.rstrip()}")
            table = words[2]
            out.append(line)
            continue
        if words and words[0][0].isdigit():
            if len(words) != 4 or table is None:
                raise ValueError(f"line {number}: unexpected table row: {line.rstrip()}")
            if table != "RESOVER":
                # distance, coupling capacitance, fringe capacitance, resistance
                values = [float(word) for word in words]
                values[1] *= factor
                values[2] *= factor
                line = " ".join([words[0], f"{values[1]:.6g}", f"{values[2]:.6g}", words[3]]) + "\n"
                scaled += 1
        out.append(line)
    return out, scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rules", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.rules) as source:
        lines = source.readlines()
    try:
        out, scaled = scale_rules(lines, args.factor)
    except ValueError as error:
        print(f"scale_rcx_rules: {args.rules}: {error}", file=sys.stderr)
        return 1
    if scaled == 0:
        print(f"scale_rcx_rules: {args.rules}: no capacitance row found", file=sys.stderr)
        return 1
    with open(args.out, "w") as target:
        target.writelines(out)
    print(f"scale_rcx_rules: {scaled} capacitance rows scaled by {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
