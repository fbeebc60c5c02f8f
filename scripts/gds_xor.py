# ------------------------------------------------------------------
# gds_xor.py  Mask layers that differ between two GDS files
# ------------------------------------------------------------------

"""Flattens both layouts layer by layer, XORs them and writes one line a
layer with the area and shape count of the difference. The layers are
named from the kit's KLayout technology file. With --allowed, the run
fails when a layer outside the list differs; --table judges a table
written before instead of XORing again."""

import argparse
import re
import sys


def layer_names(technology):
    text = open(technology).read()
    names = {}
    for body in re.findall(r'<layer-map>layer_map\((.*?)\)</layer-map>', text, re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", body):
            names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f'gds_xor: no layer names in the layer maps of {technology}')
    return names


def xor_table(first, second, names):
    import klayout.db as db

    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    keys = {}
    for which, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.setdefault((info.layer, info.datatype), [None, None])[which] = index
    rows = []
    for key in sorted(keys):
        regions = []
        for which, layout in enumerate(layouts):
            index = keys[key][which]
            top = layout.top_cell()
            regions.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        dbu = layouts[0].dbu
        rows.append((key, names.get(key, f'{key[0]}/{key[1]}'), difference.area() * dbu * dbu, difference.count()))
        print(f'{key[0]}/{key[1]} {rows[-1][1]} {rows[-1][2]:.6f} um2 {rows[-1][3]} shapes', flush=True)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--technology', required=True)
    parser.add_argument('--before')
    parser.add_argument('--after')
    parser.add_argument('--table', help='table of an earlier run to judge')
    parser.add_argument('--out', help='where to write the table')
    parser.add_argument('--allowed', default=None, help='comma list of layer names that may differ')
    args = parser.parse_args()
    names = layer_names(args.technology)

    if args.table:
        rows = []
        for line in open(args.table):
            words = line.split()
            if len(words) != 6 or not re.fullmatch(r'\d+/\d+', words[0]):
                sys.exit(f'gds_xor: unreadable line in {args.table}: {line.strip()}')
            layer, datatype = map(int, words[0].split('/'))
            rows.append(((layer, datatype), words[1], float(words[2]), int(words[4])))
        if not rows:
            sys.exit(f'gds_xor: {args.table} is empty')
    else:
        if not (args.before and args.after):
            sys.exit('gds_xor: --before and --after, or --table, are needed')
        rows = xor_table(args.before, args.after, names)
        if args.out:
            with open(args.out, 'w') as out:
                for key, name, area, count in rows:
                    out.write(f'{key[0]}/{key[1]} {name} {area:.6f} um2 {count} shapes\n')

    changed = [name for key, name, area, count in rows if count > 0]
    print(f'layers that differ: {", ".join(changed) if changed else "none"}')
    if args.allowed is not None:
        allowed = set(filter(None, args.allowed.split(',')))
        outside = [name for name in changed if name not in allowed]
        if outside:
            print(f'FAIL   layers outside {",".join(sorted(allowed))} differ: {", ".join(outside)}')
            sys.exit(1)
        print(f'PASS   only {",".join(sorted(allowed))} may differ, and {len(changed)} of them do')


if __name__ == '__main__':
    main()
