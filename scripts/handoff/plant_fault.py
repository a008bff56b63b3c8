#!/usr/bin/env python3
"""Copy a hand-off input with one fault planted, for the checks' failure tests."""
import re
import sys

FAULTS = {
    # fault: (what is changed, pattern, replacement, line by line)
    'budget': ('the LLR input budget raised from 2.6 to 5.0 ns',
               r'^(port llr_\S+ input core_clk) 2\.6 ', r'\1 5.0 ', True),
    'pin-shift': ('dec_valid moved 1 um south in the layout',
                  r'^(dec_valid SIGNAL OUTPUT \S+) (\S+) (\S+) (\S+) (\S+)$', None, True),
    'lef-pin': ('dec_valid moved 10 um into the die in the abstract',
                r'(  PIN dec_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)', None, False),
    'model-pin': ('dec_valid renamed in the model',
                  r'pin\("dec_valid"\)', 'pin("dec_valid_spare")', False),
    'reason': ('the reason above the hold false path removed',
               r'^# The raw resets have no clock to hold against\.\n', '', False),
    'reference': ('reference pins renamed',
                  r'/CLK\}', '/CLK_missing}', False),
}


def shift_pin(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    return f"{match.group(1)} {x1:.3f} {y1 - 1:.3f} {x2:.3f} {y2 - 1:.3f}"


def move_lef_pin(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    return f"{match.group(1)}{x1 - 10:g} {y1} {x2 - 10:g} {y2}"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(f"usage: plant_fault.py {{{'|'.join(FAULTS)}}} IN OUT")
        return 2
    fault, source, target = sys.argv[1:]
    about, pattern, replacement, by_line = FAULTS[fault]
    replacement = {'pin-shift': shift_pin, 'lef-pin': move_lef_pin}.get(fault, replacement)
    text = open(source).read()
    flags = re.M | (0 if by_line else re.S)
    changed, count = re.subn(pattern, replacement, text, flags=flags, count=0 if fault in ('budget', 'reference') else 1)
    if not count:
        print(f"cannot plant {fault}: no match in {source}")
        return 1
    open(target, 'w').write(changed)
    print(f"planted {fault} ({about}) in {target}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
