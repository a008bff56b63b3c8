#!/usr/bin/env python3
"""Writes a copy of the RTL with one mutant of sign-off's mutation run.

    mutate.py NUMBER RTL_DIR OUT_DIR

19: bit 3 of the forced value in lane 19, port 2 is stuck at 0.
108: write_hold no longer stops a write-back of slot column 26.

Each edit must match exactly once, so a changed RTL line fails here instead
of leaving the copy intact.
"""
import shutil
import sys
from pathlib import Path

# file, text, replacement
EDITS = {
    "19": [
        ("ldpc_check_lane.sv",
         "  parameter int E = 3\n) (",
         "  parameter int E = 3,\n  parameter int ROW = 0\n) ("),
        ("ldpc_check_lane.sv",
         "        posterior_d[port] = P_KNOWN_ZERO;\n      end\n",
         "        posterior_d[port] = P_KNOWN_ZERO;\n      end\n"
         "      if (read_force[port] && ROW == 19 && port == 2) begin\n"
         "        posterior_d[port][3] = 1'b0;\n"
         "      end\n"),
        ("ldpc_decoder_engine.sv",
         "      .E (E)\n    ) u_lane (",
         "      .E (E),\n      .ROW (row)\n    ) u_lane ("),
    ],
    "108": [
        ("ldpc_posterior_window.sv",
         "assign column_enable = load_hit || (write_hit && !write_hold);",
         "assign column_enable = load_hit || (write_hit && (slot_column == 26 || !write_hold));"),
    ],
}


def main():
    number, source, out = sys.argv[1:4]
    if number not in EDITS:
        sys.exit(f"no mutant {number}")
    out = Path(out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    for name, text, replacement in EDITS[number]:
        path = out / name
        content = path.read_text()
        if content.count(text) != 1:
            sys.exit(f"mutant {number}: {content.count(text)} matches in {name}, not one")
        path.write_text(content.replace(text, replacement))
    print(f"mutant {number} applied to {out}")


if __name__ == "__main__":
    main()
