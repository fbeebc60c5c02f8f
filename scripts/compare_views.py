# ------------------------------------------------------------------
# compare_views.py  What changed between two releases' views
# ------------------------------------------------------------------

"""Compares the hand-off views of two releases by content rather than by
text, since the writers order pins, arcs and nets as the database holds
them. Netlist: instances, cells and connections. SPEF: total capacitance
of each net. Liberty: every timing table, matched by pin, related pin and
arc. Each view is reported with what differs, and the run fails where an
instance outside the change differs, a net appears or goes, or a timing
arc has no match."""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f'compare_views: {message}', file=sys.stderr)
    sys.exit(2)


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//.*', '', text)
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = dict(re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body))
        instances[name.lstrip('\\').strip()] = (cell, {p: n.lstrip('\\').strip() for p, n in pins.items()})
    if not instances:
        fail(f'no instances read from {path}')
    return instances


def compare_netlists(old_path, new_path, allowed):
    old = read_netlist(old_path)
    new = read_netlist(new_path)
    changed = []
    for name in sorted(set(old) | set(new)):
        if old.get(name) != new.get(name):
            changed.append(name)
    outside = [name for name in changed if not allowed(name)]
    print(f'netlist  {len(old)} and {len(new)} instances, {len(changed)} changed: {" ".join(changed[:12])}')
    return outside


# ------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------

def read_spef(path):
    names = {}
    totals = {}
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*') and not line.startswith('*D_NET') and re.match(r'^\*\d+\s', line):
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace('\\', '')
                    continue
                if line.strip() == '':
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                _, net, total = line.split()[:3]
                totals[names.get(net, net)] = float(total)
    if not totals:
        fail(f'no nets read from {path}')
    return totals


def compare_spef(old_path, new_path, allowed, tolerance):
    old = read_spef(old_path)
    new = read_spef(new_path)
    changed = []
    for name in sorted(set(old) | set(new)):
        a, b = old.get(name), new.get(name)
        if a is None or b is None or abs(a - b) > tolerance:
            changed.append((name, a, b))
    outside = [c for c in changed if not allowed(c[0])]
    print(f'spef     {len(old)} and {len(new)} nets, {len(changed)} with another capacitance '
          f'(over {tolerance} pF), {len(outside)} of them nets that the change does not touch')
    for name, a, b in changed:
        if allowed(name):
            print(f'         {name:28s} {a if a is not None else "-"} -> {b if b is not None else "-"} pF')
    if outside:
        worst = max(outside, key=lambda c: abs((c[2] or 0) - (c[1] or 0)))
        print(f'         largest change on an untouched net: {worst[0]} {worst[1]} -> {worst[2]} pF')
    return [c[0] for c in outside if c[1] is None or c[2] is None]


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def read_liberty(path):
    """Timing tables by (pin, related pin, arc kind, table name)."""
    tables = {}
    pin = None
    stack = []
    key = None
    with open(path) as handle:
        text = handle.read()
    for token in re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;|values\s*\(((?:[^()])*)\)\s*;', text):
        if token.group(1):
            group, argument = token.group(1), token.group(2).strip().strip('"')
            stack.append((group, argument, {}))
            continue
        if token.group(0) == '}':
            if not stack:
                fail(f'unbalanced braces in {path}')
            stack.pop()
            continue
        if token.group(3):
            if stack:
                stack[-1][2][token.group(3)] = token.group(4).strip()
            continue
        values = [float(v) for v in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', token.group(5))]
        pins = [s for s in stack if s[0] in ('pin', 'bus')]
        timing = [s for s in stack if s[0] == 'timing']
        table = stack[-1]
        name = pins[-1][1] if pins else ''
        if timing:
            attributes = timing[-1][2]
            arc = (name, attributes.get('related_pin', ''), attributes.get('timing_type', ''),
                   attributes.get('timing_sense', ''), table[0])
        else:
            arc = (name, '', '', '', table[0])
        tables[arc] = values
    if not tables:
        fail(f'no tables read from {path}')
    return tables


def compare_liberty(old_path, new_path, tolerance):
    old = read_liberty(old_path)
    new = read_liberty(new_path)
    missing = sorted(set(old) ^ set(new))
    worst = 0.0
    worst_arc = None
    for arc in set(old) & set(new):
        a, b = old[arc], new[arc]
        if len(a) != len(b):
            missing.append(arc)
            continue
        for x, y in zip(a, b):
            if abs(x - y) > worst:
                worst, worst_arc = abs(x - y), arc
    moved = defaultdict(float)
    for arc in set(old) & set(new):
        if len(old[arc]) == len(new[arc]):
            for x, y in zip(old[arc], new[arc]):
                if abs(x - y) > tolerance:
                    moved[(arc[0], arc[1])] = max(moved[(arc[0], arc[1])], abs(x - y))
    print(f'liberty  {new_path.split("/")[-1]}: {len(new)} tables, {len(missing)} without a match, '
          f'{len(moved)} pin arcs moved over {tolerance}, largest {worst:.3f}' + (f' ({worst_arc[0]} from {worst_arc[1]}, {worst_arc[2]} {worst_arc[4]})' if worst_arc else ''))
    for (pin, related), value in sorted(moved.items(), key=lambda item: -item[1])[:6]:
        print(f'         {pin} from {related or "-"}: {value:.3f}')
    return bool(missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='folder of the earlier release\'s views')
    parser.add_argument('--new', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--allow', default='', help='comma list of instance or net names, * as wildcard')
    parser.add_argument('--liberty-tolerance', type=float, default=0.01, help='ps or fF')
    parser.add_argument('--spef-tolerance', type=float, default=1e-6, help='pF')
    args = parser.parse_args()
    patterns = [p for p in args.allow.split(',') if p]

    def allowed(name):
        return any(re.fullmatch(p.replace('.', r'\.').replace('*', '.*').replace('$', r'\$'), name) for p in patterns)

    faults = []
    outside = compare_netlists(f'{args.old}/{args.design}.v', f'{args.new}/{args.design}.v', allowed)
    if outside:
        faults.append(f'netlist changes outside the change: {" ".join(outside[:10])}')
    outside = compare_spef(f'{args.old}/{args.design}_slow.spef', f'{args.new}/{args.design}_slow.spef',
                           allowed, args.spef_tolerance)
    if outside:
        faults.append(f'SPEF changes outside the change: {" ".join(outside[:10])}')
    for mode in ('func', 'shift'):
        for corner in ('slow', 'typ', 'fast'):
            name = f'{args.design}_{mode}_{corner}.lib'
            if compare_liberty(f'{args.old}/{name}', f'{args.new}/{name}', args.liberty_tolerance):
                faults.append(f'{name} has tables without a match')
    for fault in faults:
        print(f'FAIL   {fault}')
    if faults:
        sys.exit(1)
    print('PASS   same instances, nets and arcs; differences as listed')


if __name__ == '__main__':
    main()
