#!/usr/bin/env python3
# ------------------------------------------------------------------
# vt_census.py  Threshold types of the cells at each stage
# ------------------------------------------------------------------

import argparse
import re
import sys

from grade_cells import MACRO, PHYSICAL, ParseError, read_def

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TYPES = ("R", "L", "SL")


def fail(message):
    print(f"FAIL   vt_census: {message}")
    sys.exit(1)


def census(path, spare_prefix):
    counts = {"logic": dict.fromkeys(TYPES, 0), "spare": dict.fromkeys(TYPES, 0), "physical": 0, "macro": 0}
    for name, master in read_def(path):
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        if MACRO.match(master):
            counts["macro"] += 1
            continue
        found = THRESHOLD.search(master)
        if not found:
            raise ParseError(f"cell {name} of {path} has master {master} of no threshold type")
        kind = "spare" if name.startswith(spare_prefix) else "logic"
        counts[kind][found.group(1)] += 1
    if not sum(counts["logic"].values()):
        raise ParseError(f"no logic cells in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cells of each threshold type in the DEFs of a flow's stages.")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--spare-prefix", default="spare_")
    arguments = parser.parse_args()

    rows = []
    try:
        for stage in arguments.stage:
            name, separator, path = stage.partition("=")
            if not separator or not name or not path:
                raise ParseError(f"--stage {stage} is not NAME=DEF")
            rows.append((name, path, census(path, arguments.spare_prefix)))
    except (OSError, ParseError) as error:
        fail(str(error))

    # Spares are counted in the columns and apart; fill, decap, tap
    # cells and macros are left out
    print(f"{'stage':<10} {'cells':>7} {'RVT':>6} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7} {'logic SLVT %':>13} "
          f"{'spares':>7} {'left out':>9}  DEF")
    for name, path, counts in rows:
        types = {vt: counts["logic"][vt] + counts["spare"][vt] for vt in TYPES}
        cells = sum(types.values())
        logic = sum(counts["logic"].values())
        spares = sum(counts["spare"].values())
        print(f"{name:<10} {cells:7d} {types['R']:6d} {types['L']:7d} {types['SL']:7d} "
              f"{100 * types['SL'] / cells:7.1f} {100 * counts['logic']['SL'] / logic:13.1f} "
              f"{spares:7d} {counts['physical'] + counts['macro']:9d}  {path}")
    for name, path, counts in rows:
        for vt in TYPES:
            print(f"VT {name}_{vt} {counts['logic'][vt] + counts['spare'][vt]}")
        print(f"VT {name}_spares {sum(counts['spare'].values())}")


if __name__ == "__main__":
    main()
