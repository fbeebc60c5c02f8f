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


# Obstructions on implant layers that only the changed block's cells
# use hold no routing, and are set aside where named
def set_aside(obstructions, layers):
    kept = []
    aside = 0
    layer = None
    for line in obstructions:
        if line.startswith("LAYER "):
            layer = line.split()[1]
        if layer in layers:
            aside += 1
        else:
            kept.append(line)
    return kept, aside


arguments = sys.argv[1:]
implants = []
while len(arguments) >= 2 and arguments[0] == "--implant":
    implants.append(arguments[1])
    arguments = arguments[2:]
if len(arguments) != 2:
    fail("usage: compare_abstracts.py [--implant LAYER]... RELEASED.lef CHANGED.lef")
sys.argv[1:] = arguments

released = read_abstract(sys.argv[1])
changed = read_abstract(sys.argv[2])
failures = 0
kept, aside = set_aside(changed[2], implants)
if implants and aside == 0:
    fail(f"{sys.argv[2]} has no obstruction on {', '.join(implants)}")
changed = (changed[0], changed[1], kept)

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
    beside = f", {aside} statements on {', '.join(implants)} set aside" if implants else ""
    print(f"PASS   obstructions: {len(released[2])} statements equal{beside}")
else:
    extra = len([line for line in changed[2] if line not in released[2]])
    print(f"FAIL   obstructions: differ, {extra} statements only in {sys.argv[2]}")
    failures += 1

sys.exit(1 if failures else 0)
