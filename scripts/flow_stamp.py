#!/usr/bin/env python3
"""Content stamp of one step of the layout flow.

The stamp covers the flow's settings for the step's stage (from the variables
file that the flow writes), the content of every file those settings name, the
step's own script and the database it starts from. The stamp file is written
only when its content changes, so make restarts a step by content, never by
date.
"""
import argparse
import hashlib
import os
import shlex
import sys

import yaml


def file_digest(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def read_variables(path):
    variables = {}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line.startswith("export ") or "=" not in line:
                continue
            name, value = line[len("export "):].split("=", 1)
            try:
                value = " ".join(shlex.split(value))
            except ValueError:
                pass
            variables[name] = os.path.expandvars(value)
    return variables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variables", required=True, help="vars.sh of the flow")
    parser.add_argument("--catalogue", required=True, help="the flow's variables.yaml")
    parser.add_argument("--stage", required=True, nargs="+", help="stage names in the catalogue")
    parser.add_argument("--ignore", nargs="*", default=[], help="variables left out")
    parser.add_argument("--stages-of", nargs="*", default=[], metavar="VARIABLE=STAGE,...",
                        help="stages of the project's own variables, which the catalogue lacks")
    parser.add_argument("--files", nargs="*", default=[], help="further inputs")
    parser.add_argument("--results", default=None,
                        help="the flow's output folder, whose files count only when given with --files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.catalogue) as stream:
        catalogue = yaml.safe_load(stream)
    variables = read_variables(arguments.variables)
    results = os.path.abspath(arguments.results) if arguments.results else None

    root = os.getcwd()

    def portable(text):
        # paths relative to the checkout, so that a checkout elsewhere with the
        # same build folder stamps the same
        if results:
            text = text.replace(results, "<results>")
        return text.replace(root + os.sep, "").replace(root, ".")

    own_stages = {}
    for entry in arguments.stages_of:
        name, stages = entry.split("=", 1)
        own_stages[name] = stages.split(",")

    lines = []
    for name in sorted(variables):
        stages = own_stages.get(name) or (catalogue.get(name) or {}).get("stages") or []
        if name in arguments.ignore:
            continue
        if stages and "All stages" not in stages and not set(arguments.stage) & set(stages):
            continue
        value = variables[name]
        lines.append(f"{name}={portable(value)}")
        for word in value.split():
            if results and os.path.abspath(word).startswith(results + os.sep):
                continue
            if os.path.isfile(word):
                lines.append(f"  {portable(word)} {file_digest(word)}")
    for path in arguments.files:
        lines.append(f"file {portable(os.path.abspath(path))} {file_digest(path)}")

    text = "\n".join(lines) + "\n"
    try:
        with open(arguments.out) as stream:
            old = stream.read()
    except FileNotFoundError:
        old = None
    if old == text:
        return 0
    with open(arguments.out, "w") as stream:
        stream.write(text)

    # name what changed, so that a restart can be traced to its input
    if old is None:
        changed = "no stamp yet"
    else:
        before = set(old.splitlines())
        changed = sorted({line.split()[1] if line.startswith("file ") else line.split("=")[0].strip()
                          for line in set(text.splitlines()) ^ before})
        changed = ", ".join(changed[:6]) + (f" and {len(changed) - 6} more" if len(changed) > 6 else "")
    print(f"{os.path.basename(arguments.out)}: inputs changed ({changed})", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
