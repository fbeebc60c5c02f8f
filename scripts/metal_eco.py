# ------------------------------------------------------------------
# metal_eco.py  Netlist edits and wire splicing of a metal fix
# ------------------------------------------------------------------

"""Three steps of a metal-only fix on a routed DEF.

plan    reads the gate list, picks the spares, moves the pins, cuts the
        wire that joined each freed pin to its old net, and writes the cut
        DEF and a scratch DEF in which every net near the fix is held as
        special wiring and only the new connections are open
splice  adds the router's wires of the new connections to the cut DEF
diff    lists, net by net, the metal and via layers that differ between
        two DEFs, and fails on a change outside the allowed layers or nets
"""

import argparse
import collections
import json
import math
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)')
PATCH = re.compile(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)')


def fail(message):
    print(f'metal_eco: {message}', file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.width = {}
        self.cut_layers = set()
        self.vias = {}
        self.macros = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        text = re.sub(r'"[^"]*"', '""', open(path).read())
        text = re.sub(r'PROPERTYDEFINITIONS.*?END PROPERTYDEFINITIONS', '', text, flags=re.S)
        tokens = text.replace(';', ' ; ').split()
        i = 0
        while i < len(tokens):
            word = tokens[i]
            if word == 'LAYER' and i + 1 < len(tokens) and tokens[i + 2] != ';':
                name = tokens[i + 1]
                j = i + 2
                while not (tokens[j] == 'END' and tokens[j + 1] == name):
                    if tokens[j] == 'TYPE' and tokens[j + 1] == 'CUT':
                        self.cut_layers.add(name)
                    if tokens[j] == 'WIDTH' and name not in self.width:
                        self.width[name] = round(float(tokens[j + 1]) * 1000)
                    j += 1
                i = j + 2
                continue
            if word == 'VIA' and tokens[i + 1] != ';':
                name = tokens[i + 1]
                j = i + 2
                shapes = []
                layer = None
                while not (tokens[j] == 'END' and tokens[j + 1] == name):
                    if tokens[j] == 'LAYER':
                        layer = tokens[j + 1]
                    elif tokens[j] == 'RECT':
                        box = [round(float(v) * 1000) for v in tokens[j + 1:j + 5]]
                        shapes.append((layer, *box))
                    j += 1
                self.vias[name] = shapes
                i = j + 2
                continue
            if word == 'MACRO':
                name = tokens[i + 1]
                j = i + 2
                pins = collections.defaultdict(list)
                size = (0, 0)
                pin = None
                layer = None
                while not (tokens[j] == 'END' and tokens[j + 1] == name):
                    if tokens[j] == 'SIZE':
                        size = (round(float(tokens[j + 1]) * 1000), round(float(tokens[j + 3]) * 1000))
                    elif tokens[j] == 'PIN':
                        pin = tokens[j + 1]
                    elif tokens[j] == 'OBS':
                        pin = None
                    elif tokens[j] == 'LAYER':
                        layer = tokens[j + 1]
                    elif tokens[j] == 'RECT' and pin is not None:
                        box = [round(float(v) * 1000) for v in tokens[j + 1:j + 5]]
                        pins[pin].append((layer, *box))
                    j += 1
                self.macros[name] = (size, dict(pins))
                i = j + 2
                continue
            i += 1

    def pin_shapes(self, master, pin, x, y, orient):
        size, pins = self.macros[master]
        width, height = size
        shapes = []
        for layer, x1, y1, x2, y2 in pins.get(pin, []):
            corners = [transform(px, py, width, height, orient) for px, py in ((x1, y1), (x2, y2))]
            xs = [c[0] for c in corners]
            ys = [c[1] for c in corners]
            shapes.append((layer, x + min(xs), y + min(ys), x + max(xs), y + max(ys)))
        return shapes


def transform(px, py, width, height, orient):
    if orient == 'N':
        return px, py
    if orient == 'S':
        return width - px, height - py
    if orient == 'FN':
        return width - px, py
    if orient == 'FS':
        return px, height - py
    fail(f'orientation {orient} is not handled')


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

class Item:
    """One segment, via or patch of a net's regular wiring."""

    def __init__(self, kind, layer, points=None, via=None, box=None):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.box = box

    def key(self):
        return (self.kind, self.layer, tuple(self.points or ()), self.via, tuple(self.box or ()))

    def text(self):
        if self.kind == 'seg':
            (x1, y1), (x2, y2) = self.points
            return f'{self.layer} ( {x1} {y1} ) ( {x2} {y2} )'
        if self.kind == 'via':
            (x, y), = self.points
            return f'{self.layer} ( {x} {y} ) {self.via}'
        (x, y), = self.points
        return f'{self.layer} ( {x} {y} ) RECT ( {self.box[0]} {self.box[1]} {self.box[2]} {self.box[3]} )'


class Design:
    def __init__(self, path, library):
        self.library = library
        self.text = open(path).read()
        self.components = {}
        self.def_vias = {}
        self.rules = {}
        self._read_vias()
        self._read_rules()
        self._read_components()
        self._read_nets()

    def section(self, name):
        start = self.text.index(f'\n{name} ') + 1
        end = self.text.index(f'\nEND {name}', start) + 1
        return start, end

    def _read_vias(self):
        if '\nVIAS ' not in self.text:
            return
        start, end = self.section('VIAS')
        for stmt in self.text[start:end].split(';')[1:]:
            words = stmt.split()
            if not words or words[0] != '-':
                continue
            shapes = []
            for rect in re.finditer(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', stmt):
                shapes.append((rect.group(1), *map(int, rect.groups()[1:])))
            self.def_vias[words[1]] = shapes

    def _read_rules(self):
        if '\nNONDEFAULTRULES ' not in self.text:
            return
        start, end = self.section('NONDEFAULTRULES')
        for stmt in self.text[start:end].split(';')[1:]:
            words = stmt.split()
            if not words or words[0] != '-':
                continue
            widths = {m.group(1): int(m.group(2)) for m in re.finditer(r'\+ LAYER (\S+) WIDTH (\d+)', stmt)}
            self.rules[words[1]] = widths

    def _read_components(self):
        start, end = self.section('COMPONENTS')
        for line in self.text[start:end].splitlines():
            match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if match:
                self.components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))

    def _read_nets(self):
        start, end = self.section('NETS')
        self.nets_start, self.nets_end = start, end
        self.net_order = []
        self.nets = {}
        body = self.text[start:end]
        first = body.index('\n') + 1
        for stmt in body[first:].split(';'):
            stmt = stmt.strip()
            if not stmt.startswith('- '):
                continue
            name = stmt.split()[1]
            self.net_order.append(name)
            self.nets[name] = parse_net(stmt)
            self.nets[name]['raw'] = '    ' + stmt + ' ;\n'

    def via_shapes(self, via, x, y):
        shapes = self.library.vias.get(via) or self.def_vias.get(via)
        if shapes is None:
            fail(f'via {via} is not defined')
        return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in shapes]

    def item_shapes(self, item, net):
        if item.kind == 'via':
            (x, y), = item.points
            return self.via_shapes(item.via, x, y)
        if item.kind == 'rect':
            (x, y), = item.points
            return [(item.layer, x + item.box[0], y + item.box[1], x + item.box[2], y + item.box[3])]
        width = self.rules.get(net['rule'], {}).get(item.layer, self.library.width[item.layer])
        half = width // 2
        (x1, y1), (x2, y2) = item.points
        return [(item.layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]

    def pin_shapes(self, instance, pin):
        master, x, y, orient = self.components[instance]
        return self.library.pin_shapes(master, pin, x, y, orient)

    def write(self, path, replace_nets=None, extra_nets=()):
        replace_nets = replace_nets or {}
        with open(path, 'w') as out:
            out.write(self.text[:self.nets_start])
            names = [n for n in self.net_order]
            out.write(f'NETS {len(names) + len(extra_nets)} ;\n')
            for name in names:
                net = self.nets[name]
                out.write(format_net(name, net) if net.get('changed') else net['raw'])
            for name, net in extra_nets:
                out.write(format_net(name, net))
            out.write(self.text[self.nets_end:])


def parse_net(stmt):
    head, _, rest = stmt.partition('+')
    pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    net = {'pins': pins, 'items': [], 'use': 'SIGNAL', 'rule': None, 'other': []}
    use = re.search(r'\+ USE (\S+)', stmt)
    if use:
        net['use'] = use.group(1)
    rule = re.search(r'\+ NONDEFAULTRULE (\S+)', stmt)
    if rule:
        net['rule'] = rule.group(1)
    routed = re.search(r'\+ (ROUTED|FIXED|COVER) ', stmt)
    if not routed:
        return net
    routing = stmt[routed.start() + 2:]
    routing = re.split(r'\s\+ (?!ROUTED|FIXED|COVER)', routing)[0]
    for part in re.split(r'\bNEW\b|^ROUTED|^FIXED|^COVER', routing):
        part = part.strip()
        if not part:
            continue
        if part.split()[0] in ('ROUTED', 'FIXED', 'COVER'):
            part = part.split(None, 1)[1]
        layer = part.split()[0]
        body = part[len(layer):]
        patch = PATCH.search(body)
        if patch:
            x, y, a, b, c, d = map(int, patch.groups())
            net['items'].append(Item('rect', layer, [(x, y)], box=(a, b, c, d)))
            continue
        coords = []
        last_x = last_y = None
        end = 0
        for point in POINT.finditer(body):
            x = last_x if point.group(1) == '*' else int(point.group(1))
            y = last_y if point.group(2) == '*' else int(point.group(2))
            if point.group(3) is not None:
                fail(f'wire extension in "{part}" is not handled')
            coords.append((x, y))
            last_x, last_y = x, y
            end = point.end()
        for a, b in zip(coords, coords[1:]):
            net['items'].append(Item('seg', layer, [a, b]))
        tail = body[end:].split()
        if tail:
            if tail[0] in ('MASK', 'TAPER', 'TAPERRULE', 'STYLE', 'VIRTUAL'):
                fail(f'"{tail[0]}" in "{part}" is not handled')
            net['items'].append(Item('via', layer, [coords[-1]], via=tail[0]))
        elif len(coords) == 1:
            net['items'].append(Item('seg', layer, [coords[0], coords[0]]))
    return net


def format_net(name, net):
    lines = [f'    - {name}' + ''.join(f' ( {i} {p} )' for i, p in net['pins'])]
    if net['rule']:
        lines.append(f'      + NONDEFAULTRULE {net["rule"]}')
    for index, item in enumerate(net['items']):
        lines.append(('      + ROUTED ' if index == 0 else '      NEW ') + item.text())
    lines.append(f'      + USE {net["use"]} ;')
    return '\n'.join(lines) + '\n'


def item_layers(design, item, net):
    """A via counts on its cut layer, a wire or patch on its metal."""
    if item.kind == 'via':
        return {s[0] for s in design.item_shapes(item, net) if s[0] in design.library.cut_layers}
    return {item.layer}


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def distance(a, b):
    dx = max(0, a[1] - b[3], b[1] - a[3])
    dy = max(0, a[2] - b[4], b[2] - a[4])
    return dx + dy


# ------------------------------------------------------------------
# Cutting a freed pin
# ------------------------------------------------------------------

def cut_pin(design, net, instance, pin, planned, report):
    """Removes the vias that land on the pin and the wire that then leads
    nowhere, on the planned layers only."""
    pin_boxes = design.pin_shapes(instance, pin)
    kept_pins = [p for p in net['pins'] if p != (instance, pin)]
    kept_boxes = [box for i, p in kept_pins if i in design.components for box in design.pin_shapes(i, p)]
    items = list(net['items'])
    shapes = {id(item): design.item_shapes(item, net) for item in items}
    removed = []

    def lands(item, boxes):
        return any(touches(s, b) for s in shapes[id(item)] for b in boxes)

    landing = [item for item in items if item.kind == 'via' and lands(item, pin_boxes)]
    if not landing:
        fail(f'no via of {net_name(design, net)} lands on {instance}/{pin}')
    for item in landing:
        items.remove(item)
        removed.append(item)

    def planned_item(item):
        if item.kind == 'via':
            return all(s[0] in planned for s in shapes[id(item)] if s[0] in design.library.cut_layers)
        return item.layer in planned

    def touching(item, layer=None):
        return [other for other in items if other is not item
                and any(touches(a, b) for a in shapes[id(item)] if layer in (None, a[0])
                        for b in shapes[id(other)])]

    def on_pin(item, layer=None):
        return any(touches(a, b) for a in shapes[id(item)] if layer in (None, a[0]) for b in kept_boxes)

    # A via whose upper or lower metal touches nothing more goes, and so
    # does a wire with one neighbour at most, unless it lands on a via of
    # a layer outside the plan
    changed = True
    while changed:
        changed = False
        for item in list(items):
            if not planned_item(item):
                continue
            if item.kind == 'via':
                metals = {a[0] for a in shapes[id(item)] if a[0] not in design.library.cut_layers}
                dangling = any(not touching(item, layer) and not on_pin(item, layer) for layer in metals)
            else:
                neighbours = touching(item)
                if any(other.kind == 'via' and not planned_item(other) for other in neighbours):
                    continue
                dangling = len(neighbours) + (1 if on_pin(item) else 0) <= 1
                if not dangling and item.kind == 'seg':
                    shorter = trim_dead_end(design, net, item, neighbours, shapes)
                    if shorter == 'drop':
                        dangling = True
                    elif shorter is not None:
                        items[items.index(item)] = shorter
                        shapes[id(shorter)] = design.item_shapes(shorter, net)
                        removed.append(item)
                        changed = True
                        continue
            if dangling:
                items.remove(item)
                removed.append(item)
                changed = True
    net['items'] = items
    net['pins'] = kept_pins
    net['changed'] = True
    report.append(f'cut {instance}/{pin}: ' + ', '.join(item.text() for item in removed))
    return removed


def trim_dead_end(design, net, item, neighbours, shapes):
    """A wire whose end touches nothing is cut back to the farthest point
    at which something touches it."""
    (x1, y1), (x2, y2) = item.points
    horizontal = y1 == y2
    axis = 0 if horizontal else 1
    ends = [item.points[0][axis], item.points[1][axis]]
    half = (shapes[id(item)][0][4] - shapes[id(item)][0][2]) // 2 if horizontal else \
           (shapes[id(item)][0][3] - shapes[id(item)][0][1]) // 2
    touched = []
    own = shapes[id(item)][0]
    for other in neighbours:
        for box in shapes[id(other)]:
            if touches(own, box):
                low = max(own[1 + axis], box[1 + axis])
                high = min(own[3 + axis], box[3 + axis])
                touched.append((low + high) / 2)
    low_end, high_end = min(ends), max(ends)
    reach_low = min(touched) if touched else None
    reach_high = max(touched) if touched else None
    if reach_low is None:
        return None
    new_low = low_end if reach_low <= low_end + half else int(round(reach_low))
    new_high = high_end if reach_high >= high_end - half else int(round(reach_high))
    if (new_low, new_high) == (low_end, high_end):
        return None
    if new_high - new_low <= 2 * half:
        return 'drop'
    track = y1 if horizontal else x1
    points = [(new_low, track), (new_high, track)] if horizontal else [(track, new_low), (track, new_high)]
    return Item('seg', item.layer, points)


def net_name(design, net):
    for name, other in design.nets.items():
        if other is net:
            return name
    return '?'


# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

def read_gates(path, expected):
    gates = collections.OrderedDict()
    for number, line in enumerate(open(path), 1):
        line = line.split('#')[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == 'expect':
            if len(words) != 3:
                fail(f'{path}:{number}: expected "expect gate spare", got "{line}"')
            expected[words[1]] = words[2]
            continue
        if len(words) != 5:
            fail(f'{path}:{number}: expected "gate kind pin how source", got "{line}"')
        gate, kind, pin, how, source = words
        entry = gates.setdefault(gate, {'kind': kind, 'inputs': {}, 'moves': []})
        if entry['kind'] != kind:
            fail(f'{path}:{number}: gate {gate} has two kinds')
        if how == 'net':
            entry['inputs'][pin] = ('net', source)
        elif how == 'gate':
            entry['inputs'][pin] = ('gate', source)
        elif how == 'moves':
            entry['output'] = pin
            entry['moves'].append(source)
        else:
            fail(f'{path}:{number}: unknown connection "{how}"')
    return gates


def plan(args):
    library = Library(args.lef)
    design = Design(args.def_file, library)
    planned = set(args.layers.split(','))
    expected = {}
    gates = read_gates(args.gates, expected)
    report = []

    pin_net = {}
    for name, net in design.nets.items():
        for instance, pin in net['pins']:
            pin_net[(instance, pin)] = name

    # Sources are read off the released nets before any edit
    def released_net(reference):
        instance, _, pin = reference.rpartition('/')
        if (instance, pin) not in pin_net:
            fail(f'{reference} is on no net')
        return pin_net[(instance, pin)]

    sources = {}
    for gate, entry in gates.items():
        for pin, (how, source) in entry['inputs'].items():
            if how == 'net':
                sources[(gate, pin)] = released_net(source)
        for moved in entry['moves']:
            released_net(moved)

    # Spares: the free spare of each kind nearest the released pins it joins
    prefix = f'{args.cluster}_'
    taken = set()
    chosen = {}
    for gate, entry in gates.items():
        references = [s for how, s in entry['inputs'].values() if how == 'net'] + entry['moves']
        points = []
        for reference in references:
            instance = reference.rpartition('/')[0]
            master, x, y, _ = design.components[instance]
            points.append((x, y))
        candidates = sorted(name for name in design.components
                            if name.startswith(f'{prefix}{entry["kind"]}_') and name not in taken)
        if not candidates:
            fail(f'cluster {args.cluster} has no free {entry["kind"]} for {gate}')

        def cost(name):
            _, x, y, _ = design.components[name]
            return sum(abs(x - px) + abs(y - py) for px, py in points) if points else 0
        spare = min(candidates, key=lambda name: (cost(name), name))
        if gate in expected and expected[gate] != spare:
            fail(f'gate {gate} takes {spare}, not {expected[gate]} as the plan says')
        taken.add(spare)
        chosen[gate] = spare
        report.append(f'spare {gate}: {spare} {design.components[spare][0]}')

    # Pins leave their tie nets and released nets
    touched = set()
    for gate, entry in gates.items():
        spare = chosen[gate]
        for pin in entry['inputs']:
            old = pin_net.get((spare, pin))
            if old is None or not old.startswith(args.spare_prefix):
                fail(f'{spare}/{pin} is not on a tie net')
            cut_pin(design, design.nets[old], spare, pin, planned, report)
            touched.add(old)
        for moved in entry['moves']:
            instance, _, pin = moved.rpartition('/')
            old = pin_net[(instance, pin)]
            cut_pin(design, design.nets[old], instance, pin, planned, report)
            touched.add(old)

    # New nets and the joins to released nets
    new_nets = collections.OrderedDict()
    connections = []
    for gate, entry in gates.items():
        spare = chosen[gate]
        output = entry.get('output', 'Y')
        name = f'{args.net_prefix}{gate}'
        new_nets[name] = {'pins': [(spare, output)], 'items': [], 'use': 'SIGNAL', 'rule': None}
    for gate, entry in gates.items():
        spare = chosen[gate]
        for pin, (how, source) in entry['inputs'].items():
            if how == 'gate':
                new_nets[f'{args.net_prefix}{source}']['pins'].append((spare, pin))
            else:
                net_name_ = sources[(gate, pin)]
                design.nets[net_name_]['pins'].append((spare, pin))
                design.nets[net_name_]['changed'] = True
                connections.append((net_name_, spare, pin))
                touched.add(net_name_)
        for moved in entry['moves']:
            instance, _, pin = moved.rpartition('/')
            new_nets[f'{args.net_prefix}{gate}']['pins'].append((instance, pin))

    for name in new_nets:
        if name in design.nets:
            fail(f'net {name} exists already')

    # The cut DEF holds every edit but no new wire
    design.write(f'{args.out}/cut.def', extra_nets=list(new_nets.items()))

    # Each join of a released net becomes an open net of the scratch DEF
    # from the spare's pin to the nearest piece of that net's wire on a
    # planned layer, which stands in as a port
    tasks = []
    anchors = []
    for index, (name, spare, pin) in enumerate(connections):
        net = design.nets[name]
        target = design.pin_shapes(spare, pin)
        best = None
        for item in net['items']:
            if item.kind == 'via':
                continue
            for shape in design.item_shapes(item, net):
                if shape[0] not in planned:
                    continue
                gap = min(distance(shape, t) for t in target)
                if best is None or gap < best[0]:
                    best = (gap, item, shape)
        if best is None:
            fail(f'{name} has no wire on {",".join(sorted(planned))} to join {spare}/{pin}')
        gap, item, shape = best
        task = f'{args.net_prefix}join_{index}'
        tasks.append({'name': task, 'net': name, 'pins': [[spare, pin]], 'anchor': list(shape)})
        anchors.append(item)
        report.append(f'join {name} -> {spare}/{pin}: from {shape[0]} ({shape[1]/1000:.3f} {shape[2]/1000:.3f}) '
                      f'({shape[3]/1000:.3f} {shape[4]/1000:.3f}), {gap/1000:.2f} um away')
    for name, net in new_nets.items():
        tasks.append({'name': name, 'net': name, 'pins': [list(p) for p in net['pins']], 'anchor': None})

    write_scratch(design, args, tasks, anchors, planned)
    json.dump({'tasks': tasks, 'touched': sorted(touched), 'new_nets': list(new_nets),
               'spares': chosen, 'layers': sorted(planned)}, open(f'{args.out}/plan.json', 'w'), indent=1)
    with open(f'{args.out}/spares.txt', 'w') as out:
        out.write('\n'.join(chosen[gate] for gate in gates) + '\n')
    with open(f'{args.out}/instances.txt', 'w') as out:
        moved = [moved.rpartition('/')[0] for entry in gates.values() for moved in entry['moves']]
        out.write('\n'.join([chosen[gate] for gate in gates] + moved) + '\n')
    with open(f'{args.out}/changed.txt', 'w') as out:
        out.write('\n'.join(sorted(touched) + list(new_nets)) + '\n')
    with open(f'{args.out}/plan.txt', 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(report))


def write_scratch(design, args, tasks, anchors, planned):
    """Every net with wire near the fix becomes special wiring, which the
    router keeps as it is; all other nets are left out."""
    task_boxes = []
    for task in tasks:
        for instance, pin in task['pins']:
            task_boxes += design.pin_shapes(instance, pin)
        if task['anchor']:
            task_boxes.append(tuple(task['anchor']))
    x1 = min(b[1] for b in task_boxes) - args.window
    y1 = min(b[2] for b in task_boxes) - args.window
    x2 = max(b[3] for b in task_boxes) + args.window
    y2 = max(b[4] for b in task_boxes) + args.window
    window = ('*', x1, y1, x2, y2)
    anchor_ids = {id(item) for item in anchors}

    def inside(shape):
        return shape[1] <= window[3] and window[1] <= shape[3] and shape[2] <= window[4] and window[2] <= shape[4]

    held = []
    for name in design.net_order:
        net = design.nets[name]
        shapes = []
        for item in net['items']:
            if id(item) in anchor_ids:
                continue
            if item.kind == 'via':
                (x, y), = item.points
                shapes.append(('via', item.via, x, y, design.item_shapes(item, net)))
            else:
                for shape in design.item_shapes(item, net):
                    shapes.append(('box', shape))
        if any(inside(s[1]) if s[0] == 'box' else any(inside(b) for b in s[4]) for s in shapes):
            held.append((name, shapes))

    text = design.text
    start, end = design.section('SPECIALNETS')
    specials = text[start:end]
    count = int(re.match(r'SPECIALNETS (\d+)', specials).group(1))
    body = specials[specials.index('\n') + 1:]
    lines = []
    for name, shapes in held:
        parts = []
        for shape in shapes:
            if shape[0] == 'via':
                _, via, x, y, via_shapes = shape
                bottom = [s[0] for s in via_shapes if s[0] not in design.library.cut_layers][0]
                parts.append(f'{bottom} 0 ( {x} {y} ) {via}')
            else:
                layer, bx1, by1, bx2, by2 = shape[1]
                if bx2 - bx1 >= by2 - by1:
                    width = by2 - by1 + (by2 - by1) % 2
                    yc = (by1 + by2) // 2
                    parts.append(f'{layer} {width} ( {bx1} {yc} ) ( {bx2} {yc} )')
                else:
                    width = bx2 - bx1 + (bx2 - bx1) % 2
                    xc = (bx1 + bx2) // 2
                    parts.append(f'{layer} {width} ( {xc} {by1} ) ( {xc} {by2} )')
        if not parts:
            continue
        lines.append(f'    - held_{name}\n      + ROUTED ' + '\n      NEW '.join(parts) + '\n      + USE SIGNAL ;')
    new_specials = f'SPECIALNETS {count + len(lines)} ;\n' + body + '\n'.join(lines) + '\nEND SPECIALNETS'

    pins = []
    for task in tasks:
        if task['anchor']:
            layer, bx1, by1, bx2, by2 = task['anchor']
            cx, cy = (bx1 + bx2) // 2, (by1 + by2) // 2
            pins.append(f'    - {task["name"]}_anchor + NET {task["name"]} + DIRECTION INOUT + USE SIGNAL\n'
                        f'      + LAYER {layer} ( {bx1 - cx} {by1 - cy} ) ( {bx2 - cx} {by2 - cy} )\n'
                        f'      + FIXED ( {cx} {cy} ) N ;')
    nets = []
    for task in tasks:
        connections = ''.join(f' ( {i} {p} )' for i, p in task['pins'])
        if task['anchor']:
            connections = f' ( PIN {task["name"]}_anchor )' + connections
        nets.append(f'    - {task["name"]}{connections} + USE SIGNAL ;')

    pins_start = text.index('\nPINS ') + 1
    pins_end = text.index('\nEND PINS', pins_start) + len('\nEND PINS')
    nets_start, nets_end = design.nets_start, design.nets_end
    nets_end = text.index('\n', nets_end + 1)
    out = (text[:pins_start] + f'PINS {len(pins)} ;\n' + '\n'.join(pins) + ('\n' if pins else '') + 'END PINS' +
           text[pins_end:start] + new_specials + text[end + len('END SPECIALNETS'):nets_start] +
           f'NETS {len(nets)} ;\n' + '\n'.join(nets) + '\nEND NETS' + text[nets_end:])
    with open(f'{args.out}/scratch.def', 'w') as handle:
        handle.write(out)
    print(f'scratch: {len(held)} nets held as special wiring in window '
          f'({x1/1000:.1f} {y1/1000:.1f}) ({x2/1000:.1f} {y2/1000:.1f})')


# ------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------

def trimmed(existing, new_items):
    """New wire without the stretches that lie on the existing wire of the
    same track, which the router drew along the join."""
    result = []
    vias = {item.key() for item in existing if item.kind == 'via'}
    for item in new_items:
        if item.kind == 'via':
            if item.key() not in vias:
                result.append(item)
            continue
        if item.kind != 'seg':
            result.append(item)
            continue
        (x1, y1), (x2, y2) = item.points
        horizontal = y1 == y2
        track = y1 if horizontal else x1
        low, high = sorted((x1, x2) if horizontal else (y1, y2))
        pieces = [(low, high)]
        for other in existing:
            if other.kind != 'seg' or other.layer != item.layer:
                continue
            (a1, b1), (a2, b2) = other.points
            if horizontal and b1 == b2 == track:
                start, stop = sorted((a1, a2))
            elif not horizontal and a1 == a2 == track:
                start, stop = sorted((b1, b2))
            else:
                continue
            cut = []
            for low_, high_ in pieces:
                if stop <= low_ or start >= high_:
                    cut.append((low_, high_))
                    continue
                if low_ < start:
                    cut.append((low_, start))
                if high_ > stop:
                    cut.append((stop, high_))
            pieces = cut
        for low_, high_ in pieces:
            if low_ == high_ and (low, high) != (low_, high_):
                continue
            points = [(low_, track), (high_, track)] if horizontal else [(track, low_), (track, high_)]
            result.append(Item('seg', item.layer, points))
    return result


def check_violations(path, plan_data):
    """Fails on any violation of a new wire, other than its join to the
    held copy of the net that it joins."""
    own = {task['name']: f'held_{task["net"]}' for task in plan_data['tasks']}
    count = 0
    faults = []
    kind = sources = None
    for line in open(path):
        line = line.strip()
        if line.startswith('violation type:'):
            kind = line.split(':', 1)[1].strip()
        elif line.startswith('srcs:'):
            sources = re.findall(r'net:(\S+)', line)
        elif line.startswith('bbox'):
            count += 1
            tasks = [s for s in sources if s in own]
            others = [s for s in sources if s not in own]
            if tasks and not all(o == own[t] for t in tasks for o in others):
                faults.append(f'{kind}: {" ".join(sources)} {line}')
            if tasks and not others and len(set(tasks)) > 1:
                faults.append(f'{kind}: {" ".join(sources)} {line}')
    if count == 0 and not open(path).read().strip() == '':
        fail(f'{path} could not be read')
    for fault in faults:
        print(f'FAIL   {fault}')
    if faults:
        fail(f'{len(faults)} violations of the new wires')
    print(f'splice: {count} violations in the scratch layout, none of them on a new wire')


def splice(args):
    library = Library(args.lef)
    design = Design(args.cut, library)
    routed = Design(args.routed, library)
    plan_data = json.load(open(args.plan))
    planned = set(plan_data['layers'])
    check_violations(args.violations, plan_data)
    for task in plan_data['tasks']:
        wires = routed.nets.get(task['name'])
        if wires is None or not wires['items']:
            fail(f'the router left {task["name"]} without wire')
        for item in wires['items']:
            for layer in item_layers(routed, item, wires):
                if layer not in planned:
                    fail(f'{task["name"]} has wire on {layer}, outside {",".join(sorted(planned))}')
        target = design.nets[task['net']]
        target['items'] += trimmed(target['items'], wires['items'])
        target['changed'] = True
    design.write(args.out)
    print(f'splice: wires of {len(plan_data["tasks"])} connections added, {args.out}')


# ------------------------------------------------------------------
# Difference of two DEFs
# ------------------------------------------------------------------

def diff(args):
    import klayout.db as kdb

    library = Library(args.lef)
    before = Design(args.before, library)
    after = Design(args.after, library)
    allowed_layers = set(args.layers.split(',')) if args.layers else None
    allowed_nets = [pattern for pattern in (args.nets or '').split(',') if pattern]
    masks = collections.defaultdict(set)
    faults = []
    lines = []

    def regions(design, net):
        result = collections.defaultdict(kdb.Region)
        if net is None:
            return result
        for item in net['items']:
            for layer, x1, y1, x2, y2 in design.item_shapes(item, net):
                result[layer].insert(kdb.Box(x1, y1, x2, y2))
        return result

    def allowed(name):
        return any(re.fullmatch(pattern.replace('*', '.*'), name) for pattern in allowed_nets)

    for name in sorted(set(before.nets) | set(after.nets)):
        old = before.nets.get(name)
        new = after.nets.get(name)
        old_regions = regions(before, old)
        new_regions = regions(after, new)
        changes = []
        length = 0.0
        added_length = removed_length = 0.0
        pins_region = kdb.Region()
        for design, net in ((before, old), (after, new)):
            for instance, pin in (net['pins'] if net else []):
                if instance in design.components and design.components[instance][0] in design.library.macros:
                    for layer, x1, y1, x2, y2 in design.pin_shapes(instance, pin):
                        if layer == 'M1':
                            pins_region.insert(kdb.Box(x1, y1, x2, y2))
        for layer in sorted(set(old_regions) | set(new_regions)):
            a = old_regions[layer].merged()
            b = new_regions[layer].merged()
            if layer == 'M1':
                # Via pads inside the cells' own pin shapes leave the M1 mask as it is
                a = a - pins_region
                b = b - pins_region
            added = (b - a).area()
            removed = (a - b).area()
            if added or removed:
                changes.append(f'{layer} +{added / 1e6:.4f}/-{removed / 1e6:.4f} um2')
                masks[layer].add(name)
                if layer not in library.cut_layers and layer != 'M1':
                    added_length += added / library.width[layer] / 1000
                    removed_length += removed / library.width[layer] / 1000
        old_pins = set(map(tuple, old['pins'])) if old else set()
        new_pins = set(map(tuple, new['pins'])) if new else set()
        if new:
            for item in new['items']:
                if item.kind == 'seg':
                    (x1, y1), (x2, y2) = item.points
                    length += (abs(x2 - x1) + abs(y2 - y1)) / 1000
        if old_pins != new_pins:
            changes.append('pins ' + ' '.join([f'-{i}/{p}' for i, p in sorted(old_pins - new_pins)] +
                                              [f'+{i}/{p}' for i, p in sorted(new_pins - old_pins)]))
        if not changes:
            continue
        layers = sorted({c.split()[0] for c in changes if not c.startswith('pins')})
        lines.append(f'{name:24s} wire {length:7.2f} um, {added_length:6.2f} um added, {removed_length:5.2f} um removed; '
                     f'{"; ".join(changes)}')
        if allowed_layers is not None:
            outside = [layer for layer in layers if layer not in allowed_layers]
            if outside:
                faults.append(f'{name} changed on {",".join(outside)}')
        if allowed_nets and not allowed(name) and old_pins != new_pins:
            faults.append(f'{name} changed its pins but is not a net of the fix')
    counts = collections.Counter()
    for name in set(before.components) | set(after.components):
        old = before.components.get(name)
        new = after.components.get(name)
        if old is None:
            counts['added'] += 1
        elif new is None:
            counts['removed'] += 1
        else:
            if old[0] != new[0]:
                counts['resized'] += 1
            if old[1:] != new[1:]:
                counts['moved'] += 1
    print(f'cells: {counts["added"]} added, {counts["removed"]} removed, {counts["resized"]} resized, '
          f'{counts["moved"]} moved, fill included')
    if sum(counts.values()) and args.layers:
        faults.append('cells were added, removed, resized or moved')
    for line in lines:
        print(line)
    for layer, names in sorted(masks.items()):
        print(f'layer {layer}: {len(names)} nets')
    released = [line.split()[0] for line in lines if not allowed(line.split()[0])] if allowed_nets else []
    print(f'nets changed {len(lines)}, of which released nets moved aside {len(released)}'
          + (f': {" ".join(released)}' if released else ''))
    if faults:
        for fault in faults:
            print(f'FAIL   {fault}')
        sys.exit(1)
    print('PASS   metal change within ' + (','.join(sorted(allowed_layers)) if allowed_layers else 'any layer'))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    p = commands.add_parser('plan')
    p.add_argument('--def', dest='def_file', required=True)
    p.add_argument('--gates', required=True)
    p.add_argument('--cluster', required=True)
    p.add_argument('--lef', action='append', required=True)
    p.add_argument('--layers', required=True)
    p.add_argument('--spare-prefix', default='spare_')
    p.add_argument('--net-prefix', default='d3_')
    p.add_argument('--window', type=int, default=20000)
    p.add_argument('--out', required=True)
    p = commands.add_parser('splice')
    p.add_argument('--cut', required=True)
    p.add_argument('--routed', required=True)
    p.add_argument('--plan', required=True)
    p.add_argument('--violations', required=True)
    p.add_argument('--lef', action='append', required=True)
    p.add_argument('--out', required=True)
    p = commands.add_parser('diff')
    p.add_argument('--before', required=True)
    p.add_argument('--after', required=True)
    p.add_argument('--lef', action='append', required=True)
    p.add_argument('--layers')
    p.add_argument('--nets')
    args = parser.parse_args()
    {'plan': plan, 'splice': splice, 'diff': diff}[args.command](args)


if __name__ == '__main__':
    main()
