#!/usr/bin/env python3
"""Writes a copy of a netlist in which one register has no reset.

    break_reset.py GOOD.v BAD.v [REGISTER]

The register's RESET_B goes to a new tie-high cell. The default register,
bit 0 of the output formatter's queue count, keeps its own value while no
step starts, so it stays unknown in a four-state simulation and dec_valid
with it. The AXI slave's flops take their reset in their D logic and have
no RESET_B to cut.
"""
import re
import sys

from scan_chains import Netlist

TIE_NET = "reset_removed_high"


def main():
    good, bad = sys.argv[1:3]
    register = sys.argv[3] if len(sys.argv) > 3 else "u_output_formatter.queue_count[0]"
    netlist = Netlist(good)
    flops = [name for name in netlist.scan_flops
             if name.split("$")[0] == register and "RESET_B" in netlist.cells[name][1]]
    if len(flops) != 1:
        sys.exit(f"{register}: {len(flops)} flops with a reset, not one")

    netlist.reconnect(flops[0], "RESET_B", TIE_NET)
    text, wires = re.subn(r"\n(\s*wire\s)", lambda found: f"\n wire {TIE_NET};\n{found.group(1)}",
                          netlist.text, count=1)
    text, ends = re.subn(r"\nendmodule", f"\n sg13g2_tiehi reset_removed_tie (.L_HI({TIE_NET}));\nendmodule", text)
    if wires != 1 or ends != 1:
        sys.exit("the netlist is not one module with wires")
    open(bad, "w").write(text)
    print(f"{flops[0]} has lost its reset")


if __name__ == "__main__":
    main()
