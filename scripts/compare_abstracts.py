#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_abstracts.py  Pins and obstructions of two abstracts
# ------------------------------------------------------------------

import re
import sys


def fail(message):
    print(f"FAIL   compare_abstracts: {message}")
    sys.exit(1)


# Size, each pin's statements and the obstruction statements, with the
# header and the tool's banner left out
def read_abstract(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = None
    pins = {}
    obstructions = []
    section = None
    name = None
    for line in lines:
        if line.startswith("SIZE "):
            size = line
        elif line.startswith("PIN "):
            section, name = "pin", line.split()[1]
            pins[name] = []
        elif line == "OBS":
            section = "obs"
        elif section == "pin" and line == f"END {name}":
            section = None
        elif section == "obs" and line == "END":
            section = None
        elif section == "pin":
            pins[name].append(line)
        elif section == "obs":
            obstructions.append(line)
    if size is None or not pins or not obstructions:
        fail(f"{path} has no size, pins or obstructions")
    return size, pins, obstructions


if len(sys.argv) != 3:
    fail("usage: compare_abstracts.py RELEASED.lef CHANGED.lef")

released = read_abstract(sys.argv[1])
changed = read_abstract(sys.argv[2])
failures = 0

if released[0] == changed[0]:
    print(f"PASS   size: {released[0]}")
else:
    print(f"FAIL   size: {released[0]} against {changed[0]}")
    failures += 1

differing = sorted(name for name in set(released[1]) | set(changed[1])
                   if released[1].get(name) != changed[1].get(name))
if differing:
    print(f"FAIL   pins: {len(differing)} differ, first {differing[0]}")
    failures += 1
else:
    print(f"PASS   pins: {len(released[1])} equal")

if released[2] == changed[2]:
    print(f"PASS   obstructions: {len(released[2])} statements equal")
else:
    extra = len([line for line in changed[2] if line not in released[2]])
    print(f"FAIL   obstructions: differ, {extra} statements only in {sys.argv[2]}")
    failures += 1

sys.exit(1 if failures else 0)
