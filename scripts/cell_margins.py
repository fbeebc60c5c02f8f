#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_margins.py  Setup margin each logic cell keeps for a spare fix
# ------------------------------------------------------------------

import argparse
import sys

import spare_fit


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) != 3:
                raise spare_fit.FitError(f"{path}:{number}: want 'd cost1 cost2', got '{line.strip()}'")
            rows.append(tuple(float(value) for value in text))
    if len(rows) < 2:
        raise spare_fit.FitError(f"{path}: fewer than two distances")
    rows.sort()
    return rows


def interpolate(rows, distance, column):
    if distance > rows[-1][0]:
        raise spare_fit.FitError(f"a cell lies {distance:.2f} um from its spares, beyond the table's {rows[-1][0]:g} um")
    for low, high in zip(rows, rows[1:]):
        if distance <= high[0]:
            share = (distance - low[0]) / (high[0] - low[0])
            return low[column] + share * (high[column] - low[column])
    return rows[-1][column]


def main():
    parser = argparse.ArgumentParser(description="Distance to the farthest needed spare kind and the setup cost of a fix there.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--table", required=True)
    parser.add_argument("-o", dest="output", required=True)
    arguments = parser.parse_args()

    try:
        table = read_table(arguments.table)
        sizes = spare_fit.read_lef_sizes(arguments.lef)
        components = spare_fit.read_def(arguments.def_path)
        spares, _ = spare_fit.collect_spares(components, sizes, arguments.prefix)

        indexes = []
        for kind in spare_fit.KINDS:
            points = [(spare.x, spare.y) for spare in spares if spare.kind == kind]
            if not points:
                raise spare_fit.FitError(f"no {kind} spares named {arguments.prefix}*")
            indexes.append(spare_fit.NearestIndex(points))

        count = 0
        with open(arguments.output, "w") as out:
            out.write("# cell distance_um cost1_ps cost2_ps, written by scripts/cell_margins.py\n")
            for component in components:
                if component.master.startswith(spare_fit.PHYSICAL_PREFIXES) or component.name.startswith(arguments.prefix):
                    continue
                x, y = spare_fit.centre(component, sizes)
                distance = max(index.nearest(x, y) for index in indexes)
                out.write(f"{component.name} {distance:.2f} {interpolate(table, distance, 1):.1f} "
                          f"{interpolate(table, distance, 2):.1f}\n")
                count += 1
        if count == 0:
            raise spare_fit.FitError("no logic cells in the DEF")
        print(f"cell_margins: {count} logic cells, {len(spares)} spares, written to {arguments.output}")
    except (OSError, ValueError, spare_fit.FitError) as error:
        print(f"FAIL   cell_margins: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
