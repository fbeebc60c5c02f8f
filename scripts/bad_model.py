#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_model.py  Copy of a timing model with one arc moved
# ------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("--timing-type", required=True)
parser.add_argument("--add", type=float, required=True, help="ps added to every value of the arc, or taken off if negative")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

NUMBER = re.compile(r"-?\d+(\.\d+)?")

lines = open(arguments.source).read().split("\n")

# The pin's group opens with pin("NAME") and ends at the next pin group
pin_start = f'pin("{arguments.pin}")'
inside_pin = False
inside_arc = False
edited = 0
for index, line in enumerate(lines):
    stripped = line.strip()
    if stripped.startswith("pin("):
        inside_pin = stripped.startswith(pin_start)
        inside_arc = False
        continue
    if not inside_pin:
        continue
    if stripped.startswith("timing()"):
        inside_arc = False
    if stripped == f"timing_type : {arguments.timing_type};":
        inside_arc = True
        continue
    if inside_arc and (stripped.startswith("values(") or stripped.startswith('"')):
        head, _, body = line.partition('"')
        body, _, tail = body.rpartition('"')
        values = body.split(",")
        if not all(NUMBER.fullmatch(value.strip()) for value in values):
            sys.exit(f"bad_model: line {index + 1} holds no table row")
        numbers = [f"{float(value) + arguments.add:g}" for value in values]
        lines[index] = f'{head}"{",".join(numbers)}"{tail}'
        edited += 1

if not edited:
    sys.exit(f"bad_model: no {arguments.timing_type} arc of pin {arguments.pin} in {arguments.source}")

with open(arguments.target, "w") as out:
    out.write("\n".join(lines))
print(f"bad_model: {edited} table rows of the {arguments.timing_type} arc of {arguments.pin} moved by {arguments.add:g} ps")
