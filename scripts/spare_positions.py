#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_positions.py  Spare and cell places of a routed DEF
# ------------------------------------------------------------------

import argparse
import os
import sys

import spare_fit


def main():
    parser = argparse.ArgumentParser(description="Write the spares' places and each cell's distance to its spares.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("-o", dest="output", required=True)
    arguments = parser.parse_args()

    try:
        sizes = spare_fit.read_lef_sizes(arguments.lef)
        components = spare_fit.read_def(arguments.def_path)
        spares, _ = spare_fit.collect_spares(components, sizes, arguments.prefix)

        indexes = {}
        for kind in spare_fit.KINDS:
            points = [(spare.x, spare.y) for spare in spares if spare.kind == kind]
            if not points:
                raise spare_fit.FitError(f"no {kind} spares named {arguments.prefix}*")
            indexes[kind] = spare_fit.NearestIndex(points)

        # A cell's distance is to the farthest of its nearest spares, one
        # of each kind, measured as spare_fit.py --coverage measures it
        cells = 0
        with open(arguments.output + ".part", "w") as out:
            out.write("# spare NAME KIND X Y and cell NAME MASTER X Y DISTANCE KIND, in um,\n")
            out.write(f"# written by scripts/spare_positions.py from {arguments.def_path}\n")
            out.write(f"prefix {arguments.prefix}\n")
            for spare in spares:
                out.write(f"spare {spare.name} {spare.kind} {spare.x:.3f} {spare.y:.3f}\n")
            for component in components:
                if component.master.startswith(spare_fit.PHYSICAL_PREFIXES) or component.name.startswith(arguments.prefix):
                    continue
                x, y = spare_fit.centre(component, sizes)
                distance, kind = max((index.nearest(x, y), kind) for kind, index in indexes.items())
                out.write(f"cell {component.name} {component.master} {x:.3f} {y:.3f} {distance:.3f} {kind}\n")
                cells += 1
        if cells == 0:
            raise spare_fit.FitError(f"no logic cells in {arguments.def_path}")
        os.replace(arguments.output + ".part", arguments.output)
    except (OSError, ValueError, spare_fit.FitError) as error:
        print(f"FAIL   spare_positions: {error}")
        sys.exit(1)
    print(f"spare_positions: {len(spares)} spares and {cells} cells in {arguments.output}")


if __name__ == "__main__":
    main()
