#!/usr/bin/env python3
"""Worst setup and hold slack of the routed layout, held to zero or to sign-off's pending list."""
import argparse
import re
import sys

FIGURES = ("routed-setup", "routed-hold")
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def read_report(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or not NUMBER.fullmatch(words[1]):
            raise ValueError(f"line {number} not read: {line.strip()}")
        if words[0] in figures:
            raise ValueError(f"{words[0]} given twice")
        figures[words[0]] = words[1]
    return figures


def read_pending(path):
    pending = {}
    for line in open(path):
        words = line.split(None, 1)
        if len(words) == 2:
            pending[words[0]] = words[1].strip()
    return pending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="slack report of the routed timing ECO")
    parser.add_argument("--pending", required=True, help="sign-off's pending list")
    arguments = parser.parse_args()

    try:
        figures = read_report(arguments.report)
        pending = read_pending(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL  routed slack not judged: {error}")
        return 1

    failures = 0
    for key in FIGURES:
        text = figures.get(key)
        if text is None:
            print(f"FAIL  {key}: no figure in {arguments.report}")
            failures += 1
            continue
        # The sign decides, so that a slack rounded to -0.000 still fails
        if not text.startswith("-"):
            print(f"pass  {key} {text} ns")
        elif key in pending:
            print(f"pass  {key} {text} ns, pending: {pending[key]}")
        else:
            print(f"FAIL  {key} {text} ns, below zero and not pending")
            failures += 1

    print(f"{len(FIGURES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
