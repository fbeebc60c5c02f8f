#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_fit.py  Fit metal-only changes onto placed spare cells
# ------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import Counter, defaultdict, deque

SPARE_MASTERS = {
    "INVx1_ASAP7_75t_L": "INV",
    "BUFx2_ASAP7_75t_L": "BUF2",
    "BUFx4_ASAP7_75t_L": "BUF4",
    "NAND2x1_ASAP7_75t_L": "NAND2",
    "NOR2x1_ASAP7_75t_L": "NOR2",
    "NAND3x1_ASAP7_75t_L": "NAND3",
    "NOR3x1_ASAP7_75t_L": "NOR3",
    "AOI21x1_ASAP7_75t_L": "AOI21",
    "OAI21x1_ASAP7_75t_L": "OAI21",
    "AOI22x1_ASAP7_75t_L": "AOI22",
    "OAI22x1_ASAP7_75t_L": "OAI22",
    "XOR2x1_ASAP7_75t_L": "XOR2",
    "XNOR2x1_ASAP7_75t_L": "XNOR2",
    "SDFHx1_ASAP7_75t_L": "SDFH",
}
TIE_MASTERS = {"TIEHIx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L"}
KINDS = list(SPARE_MASTERS.values())
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO", "fake")
ROTATED = {"E", "W", "FE", "FW"}


class FitError(Exception):
    pass


def fail(message):
    print(f"spare_fit: {message}", file=sys.stderr)
    print(f"SPARE FIT FAIL: {message}")
    sys.exit(2)


# ------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------

FUNCTION = re.compile(r"^([A-Z0-9]+?)x(?:\d+p\d+|p\d+|\d+)f?(?:_ASAP7_75t_(?:L|R|SL|SRAM))?$")


def function_of(master):
    match = FUNCTION.match(master)
    if not match:
        raise FitError(f"cannot take a function name from master {master}")
    return match.group(1)


def read_map(path):
    decompositions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            left, colon, right = text.partition(":")
            function = left.strip()
            kinds = right.split()
            if not colon or not re.fullmatch(r"[A-Z][A-Z0-9]*", function) or not kinds:
                raise FitError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            unknown = [kind for kind in kinds if kind not in KINDS]
            if unknown:
                raise FitError(f"{path}:{number}: {', '.join(unknown)} is no spare kind")
            if function in decompositions:
                raise FitError(f"{path}:{number}: {function} is mapped twice")
            decompositions[function] = kinds
    if not decompositions:
        raise FitError(f"{path}: no mapping lines")
    return decompositions


# ------------------------------------------------------------------
# LEF sizes and DEF components
# ------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) > 3 and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise FitError(f"no macro sizes in {', '.join(paths)}")
    return sizes


class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient

    @property
    def placed(self):
        return self.orient is not None


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")


def read_def(path):
    units = None
    expected = None
    components = []
    statement = ""
    with open(path) as handle:
        inside = False
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    if units is None:
                        raise FitError(f"{path}:{number}: COMPONENTS before UNITS DISTANCE MICRONS")
                    expected = int(text.split()[1])
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise FitError(f"{path}:{number}: cannot parse component '{statement[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            placement = PLACEMENT.search(match.group(3))
            if placement:
                x = int(placement.group(1)) / units
                y = int(placement.group(2)) / units
                components.append(Component(name, match.group(2), x, y, placement.group(3)))
            elif "UNPLACED" in match.group(3) or "+" not in match.group(3):
                components.append(Component(name, match.group(2), None, None, None))
            else:
                raise FitError(f"{path}:{number}: cannot parse placement of {name}")
            statement = ""
        else:
            raise FitError(f"{path}: no complete COMPONENTS section")
    if statement:
        raise FitError(f"{path}: unterminated component '{statement[:80]}'")
    if len(components) != expected:
        raise FitError(f"{path}: COMPONENTS says {expected}, read {len(components)}")
    return components


def centre(component, sizes):
    if not component.placed:
        raise FitError(f"{component.name} ({component.master}) is not placed")
    if component.master not in sizes:
        raise FitError(f"no LEF size for {component.master} ({component.name})")
    width, height = sizes[component.master]

    # DEF gives the lower-left corner of the oriented outline, so only a
    # quarter turn changes the half sizes.
    if component.orient in ROTATED:
        width, height = height, width
    return component.x + width / 2, component.y + height / 2


class Spare:
    def __init__(self, name, kind, x, y, cluster):
        self.name = name
        self.kind = kind
        self.x = x
        self.y = y
        self.cluster = cluster


def collect_spares(components, sizes, prefix):
    cluster_name = re.compile(rf"^{re.escape(prefix)}(c\d+)_")
    spares = []
    ties = 0
    strangers = []
    for component in components:
        if not component.name.startswith(prefix):
            continue
        if component.master in TIE_MASTERS:
            ties += 1
            continue
        kind = SPARE_MASTERS.get(component.master)
        if kind is None:
            strangers.append(component)
            continue
        x, y = centre(component, sizes)
        match = cluster_name.match(component.name)
        cluster = match.group(1) if match else component.name
        spares.append(Spare(component.name, kind, x, y, cluster))
    if strangers:
        first = strangers[0]
        raise FitError(f"{len(strangers)} cells named {prefix}* have no spare master, "
                       f"such as {first.name} ({first.master})")
    if not spares:
        raise FitError(f"no spare cells named {prefix}* in the DEF")
    return spares, ties


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

class Unit:
    def __init__(self, case, cell, kind, x, y):
        self.case = case
        self.cell = cell
        self.kind = kind
        self.x = x
        self.y = y


class Case:
    def __init__(self, name, title, cells, decompositions):
        self.name = name
        self.title = title
        self.units = []
        if not cells:
            raise FitError(f"case {name}: no cells, {title}")
        repeated = [cell for cell, count in Counter(cell[0] for cell in cells).items() if count > 1]
        if repeated:
            raise FitError(f"case {name}: cell {repeated[0]} listed {len(repeated)} times")
        for cell, master, x, y in cells:
            function = function_of(master)
            if function not in decompositions:
                raise FitError(f"case {name}: function {function} of {cell} ({master}) is not in the map")
            for kind in decompositions[function]:
                self.units.append(Unit(name, cell, kind, x, y))


def read_case(name, path, decompositions):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            try:
                if len(words) != 4:
                    raise ValueError
                x = float(words[2])
                y = float(words[3])
                if not (math.isfinite(x) and math.isfinite(y)):
                    raise ValueError
            except ValueError:
                raise FitError(f"{path}:{number}: expected 'name master x_um y_um', got '{line.rstrip()}'")
            cells.append((words[0], words[1], x, y))
    return Case(name, f"{len(cells)} cells from {path}", cells, decompositions)


def take_braced(text, start):
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
        index += 1
    raise FitError("unbalanced braces in a Tcl list")


def tcl_list(text):
    items = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return items
        if text[index] == "{":
            item, index = take_braced(text, index)
            if index < len(text) and not text[index].isspace():
                raise FitError(f"characters after a closing brace near '{text[index:index + 40]}'")
        elif text[index] == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise FitError("unterminated quote in a Tcl list")
            item, index = text[index + 1:end], end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            item, index = text[index:end], end
        items.append(item)


def tcl_variable(text, name, path):
    match = re.search(rf"^set\s+{name}\s+(?=\{{)", text, re.M)
    if not match:
        raise FitError(f"{path}: no 'set {name} {{...}}'")
    body, _ = take_braced(text, match.end())
    return [tcl_list(entry) for entry in tcl_list(body)]


def read_patch_case(name, patch, def_path, decompositions, sizes, def_cache):
    with open(patch) as handle:
        text = handle.read()
    registers = tcl_variable(text, "eco_registers", patch)
    cells = tcl_variable(text, "eco_cells", patch)
    wanted = []
    for entry in registers:
        if len(entry) != 6:
            raise FitError(f"{patch}: register entry of {len(entry)} fields: {entry[:2]}")
        wanted.append((entry[0], entry[1]))
    for entry in cells:
        if len(entry) != 3:
            raise FitError(f"{patch}: cell entry of {len(entry)} fields: {entry[:2]}")
        wanted.append((entry[0], entry[1]))

    if def_path not in def_cache:
        def_cache[def_path] = read_def(def_path)
    placed = {component.name: component for component in def_cache[def_path]}
    missing = [cell for cell, _ in wanted if cell not in placed]
    if missing:
        raise FitError(f"case {name}: {len(missing)} cells and registers of {patch} not in {def_path}, "
                       f"such as {missing[0]}")

    located = []
    for cell, master in wanted:
        component = placed[cell]
        if function_of(component.master) != function_of(master):
            raise FitError(f"case {name}: {cell} is {master} in the patch, "
                           f"{component.master} in the DEF")
        x, y = centre(component, sizes)
        located.append((cell, master, x, y))
    title = f"{len(cells)} cells and {len(registers)} registers from {patch}"
    return Case(name, title, located, decompositions)


# ------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------

def max_matching(adjacency, right_count):
    infinite = float("inf")
    match_left = [-1] * len(adjacency)
    match_right = [-1] * right_count
    sys.setrecursionlimit(max(1000, 2 * len(adjacency) + 100))

    def augment(left):
        for right in adjacency[left]:
            other = match_right[right]
            if other < 0 or (layer[other] == layer[left] + 1 and augment(other)):
                match_left[left] = right
                match_right[right] = left
                return True
        layer[left] = infinite
        return False

    while True:
        layer = [infinite] * len(adjacency)
        queue = deque()
        for left in range(len(adjacency)):
            if match_left[left] < 0:
                layer[left] = 0
                queue.append(left)
        found = False
        while queue:
            left = queue.popleft()
            for right in adjacency[left]:
                other = match_right[right]
                if other < 0:
                    found = True
                elif layer[other] == infinite:
                    layer[other] = layer[left] + 1
                    queue.append(other)
        if not found:
            return match_left
        for left in range(len(adjacency)):
            if match_left[left] < 0:
                augment(left)


def distance(unit, spare):
    return round(abs(unit.x - spare.x) + abs(unit.y - spare.y), 6)


def assign_kind(units, spares, reach):
    edges = []
    for unit in units:
        near = sorted((distance(unit, spare), index) for index, spare in enumerate(spares))
        edges.append([(length, index) for length, index in near if length <= reach + 1e-9])
    reachable = {index for near in edges for _, index in near}

    def matching(limit):
        adjacency = [[index for length, index in near if length <= limit] for near in edges]
        return max_matching(adjacency, len(spares))

    # Bottleneck assignment: the most units that fit at this reach, with the
    # smallest worst distance, so the worst distance is the least reach needed.
    best = matching(reach + 1e-9)
    size = sum(1 for right in best if right >= 0)
    limits = sorted({length for near in edges for length, _ in near})
    low, high = 0, len(limits) - 1
    while low < high:
        middle = (low + high) // 2
        trial = matching(limits[middle])
        if sum(1 for right in trial if right >= 0) == size:
            high = middle
        else:
            low = middle + 1
    if limits:
        best = matching(limits[low])

    pairs = [(unit, spares[right]) for unit, right in zip(units, best) if right >= 0]
    unassigned = [unit for unit, right in zip(units, best) if right < 0]
    return pairs, unassigned, len(reachable)


def fit(units, spares_by_kind, reach):
    by_kind = defaultdict(list)
    for unit in units:
        by_kind[unit.kind].append(unit)
    rows = []
    pairs = []
    unassigned = []
    for kind in KINDS:
        if kind not in by_kind:
            continue
        kind_pairs, kind_unassigned, reachable = assign_kind(by_kind[kind], spares_by_kind.get(kind, []), reach)
        worst = max((distance(unit, spare) for unit, spare in kind_pairs), default=None)
        rows.append((kind, len(by_kind[kind]), len(spares_by_kind.get(kind, [])), reachable,
                     len(kind_pairs), worst, not kind_unassigned))
        pairs += kind_pairs
        unassigned += kind_unassigned
    return rows, pairs, unassigned


def report_fit(label, title, units, spares_by_kind, reach):
    rows, pairs, unassigned = fit(units, spares_by_kind, reach)
    print()
    print(f"Case {label}: {title}, {len(units)} spare cells needed")
    print(f"  {'Kind':<7} {'Demand':>6} {'Spares':>6} {'Reachable':>9} {'Assigned':>8} {'Worst um':>8}  Result")
    for kind, demand, total, reachable, assigned, worst, passed in rows:
        shown = f"{worst:8.2f}" if worst is not None else f"{'-':>8}"
        print(f"  {kind:<7} {demand:>6} {total:>6} {reachable:>9} {assigned:>8} {shown}  "
              f"{'PASS' if passed else 'FAIL'}")
    print(f"  {'Total':<7} {len(units):>6} {'':>6} {'':>9} {len(pairs):>8}")

    clusters = Counter(spare.cluster for _, spare in pairs)
    listed = ", ".join(f"{cluster} {count}" for cluster, count in sorted(clusters.items()))
    print(f"  Clusters used {len(clusters)}: {listed}")

    if pairs:
        unit, spare = max(pairs, key=lambda pair: distance(*pair))
        worst = distance(unit, spare)
        ranked = sorted((row for row in rows if row[5] is not None), key=lambda row: -row[5])
        print(f"  Worst distance {worst:.2f} um, {unit.cell} ({unit.kind}) to {spare.name}")
        print("  Kinds by worst distance: " + ", ".join(f"{row[0]} {row[5]:.2f}" for row in ranked))
    if unassigned:
        short = [f"{row[0]} {row[1] - row[4]} short" for row in rows if not row[6]]
        print(f"  Binding kinds {', '.join(short)}")
    else:
        binding = [row[0] for row in rows if abs(row[5] - worst) < 1e-6]
        print(f"  Binding kind {', '.join(binding)}")
        print(f"  Least reach {worst:.2f} um")
    for unit in unassigned:
        print(f"  Unassigned {unit.kind:<6} for {unit.cell} at ({unit.x:.2f}, {unit.y:.2f})")
    return unassigned


# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

class NearestIndex:
    def __init__(self, points):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.x0 = min(xs)
        self.y0 = min(ys)
        area = max((max(xs) - self.x0) * (max(ys) - self.y0), 1.0)
        self.step = max(1.0, math.sqrt(area / len(points)))
        self.bins = defaultdict(list)
        for x, y in points:
            self.bins[self.bin(x, y)].append((x, y))
        self.columns = max(i for i, _ in self.bins)
        self.rows = max(j for _, j in self.bins)

    def bin(self, x, y):
        return math.floor((x - self.x0) / self.step), math.floor((y - self.y0) / self.step)

    def ring(self, i, j, radius):
        if radius == 0:
            yield i, j
            return
        for a in range(i - radius, i + radius + 1):
            yield a, j - radius
            yield a, j + radius
        for b in range(j - radius + 1, j + radius):
            yield i - radius, b
            yield i + radius, b

    def nearest(self, x, y):
        i, j = self.bin(x, y)
        last = max(abs(i), abs(i - self.columns), abs(j), abs(j - self.rows))
        best = float("inf")
        radius = 0
        while True:
            for key in self.ring(i, j, radius):
                for px, py in self.bins.get(key, ()):
                    best = min(best, abs(px - x) + abs(py - y))

            # Every bin beyond this ring is at least radius steps away.
            if best <= radius * self.step or radius >= last:
                return best
            radius += 1


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def report_coverage(components, spares, sizes, prefix, max_distance, used=()):
    cells = []
    for component in components:
        if component.master.startswith(PHYSICAL_PREFIXES):
            continue
        if component.name.startswith(prefix) and component.master in SPARE_MASTERS and component.name not in used:
            continue
        cells.append((component.name, *centre(component, sizes)))
    if not cells:
        raise FitError("no logic cells in the DEF")

    by_kind = defaultdict(list)
    for spare in spares:
        by_kind[spare.kind].append((spare.x, spare.y))

    print(f"Coverage of {len(cells)} logic cells, manhattan distance from each centre to the nearest spare")
    print(f"  {'Kind':<7} {'Spares':>6} {'Worst um':>8} {'95% um':>8}  Farthest cell")
    failures = []
    for kind in KINDS:
        if not by_kind[kind]:
            print(f"  {kind:<7} {0:>6} {'-':>8} {'-':>8}")
            failures.append(f"no {kind} spares")
            continue
        index = NearestIndex(by_kind[kind])
        lengths = [(index.nearest(x, y), name) for name, x, y in cells]
        worst, farthest = max(lengths)
        high = percentile([length for length, _ in lengths], 0.95)
        print(f"  {kind:<7} {len(by_kind[kind]):>6} {worst:8.2f} {high:8.2f}  {farthest}")
        if max_distance is not None and worst > max_distance + 1e-9:
            failures.append(f"{kind} worst {worst:.2f} um")
    limit = f" against {max_distance:g} um" if max_distance is not None else ""
    if failures:
        print(f"SPARE COVERAGE FAIL{limit}: {', '.join(failures)}")
        return False
    print(f"SPARE COVERAGE PASS{limit}: {len(KINDS)} kinds, {len(cells)} cells")
    return True


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def split_case(text, option):
    name, equals, value = text.partition("=")
    if not equals or not name or not value:
        raise FitError(f"{option} wants NAME=VALUE, got '{text}'")
    return name, value


def main():
    parser = argparse.ArgumentParser(description="Fit changes onto the spare cells of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--map", dest="map_path")
    parser.add_argument("--case", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--case-from-patch", action="append", default=[], metavar="NAME=PATCH_TCL,DEF")
    parser.add_argument("--reach", type=float)
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--max-distance", type=float)
    parser.add_argument("--used", help="file of spares that a fix has put to use, one name a line")
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes(arguments.lef)
        components = read_def(arguments.def_path)
        spares, ties = collect_spares(components, sizes, arguments.prefix)
        used = set()
        if arguments.used:
            used = {line.strip() for line in open(arguments.used) if line.strip() and not line.startswith("#")}
            unknown = used - {spare.name for spare in spares}
            if unknown or not used:
                raise FitError(f"{arguments.used} names no spare or unknown ones: {' '.join(sorted(unknown))}")
            spares = [spare for spare in spares if spare.name not in used]
            print(f"Spares put to use and left out: {' '.join(sorted(used))}")
        counts = Counter(spare.kind for spare in spares)
        clusters = {spare.cluster for spare in spares}
        print(f"Spares in {arguments.def_path}: {len(spares)} cells in {len(clusters)} clusters, "
              f"{ties} tie cells not counted")
        print("  " + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS))

        if arguments.coverage:
            sys.exit(0 if report_coverage(components, spares, sizes, arguments.prefix,
                                          arguments.max_distance, used) else 1)

        if not arguments.map_path:
            raise FitError("--map is required to fit cases")
        if arguments.reach is None or not arguments.reach > 0:
            raise FitError("--reach must be given and positive")
        if not arguments.case and not arguments.case_from_patch:
            raise FitError("no --case or --case-from-patch given")
        decompositions = read_map(arguments.map_path)

        cases = []
        def_cache = {arguments.def_path: components}
        for text in arguments.case:
            name, path = split_case(text, "--case")
            cases.append(read_case(name, path, decompositions))
        for text in arguments.case_from_patch:
            name, value = split_case(text, "--case-from-patch")
            patch, comma, def_path = value.partition(",")
            if not comma or not patch or not def_path:
                raise FitError(f"--case-from-patch wants NAME=PATCH_TCL,DEF, got '{text}'")
            cases.append(read_patch_case(name, patch, def_path, decompositions, sizes, def_cache))
        names = [case.name for case in cases]
        if len(set(names)) != len(names) or "combined" in names:
            raise FitError("case names must differ and not be 'combined'")
    except (FitError, OSError, ValueError) as error:
        fail(error)

    spares_by_kind = defaultdict(list)
    for spare in spares:
        spares_by_kind[spare.kind].append(spare)
    print(f"Reach {arguments.reach:g} um, manhattan, centre to centre")

    unassigned = {}
    for case in cases:
        unassigned[case.name] = report_fit(case.name, case.title, case.units, spares_by_kind, arguments.reach)
    if len(cases) > 1:
        every = [unit for case in cases for unit in case.units]
        unassigned["combined"] = report_fit("combined", f"cases {', '.join(names)} together",
                                            every, spares_by_kind, arguments.reach)
    else:
        print(f"\nCase combined is case {names[0]} alone")

    print()
    labels = ", ".join(unassigned)
    missed = {label: units for label, units in unassigned.items() if units}
    if not missed:
        print(f"SPARE FIT PASS: {labels} fit within {arguments.reach:g} um")
        sys.exit(0)
    summary = "; ".join(
        f"{label} " + ", ".join(f"{kind} {count}" for kind, count in sorted(Counter(u.kind for u in units).items()))
        for label, units in missed.items())
    total = sum(len(units) for units in missed.values())
    print(f"SPARE FIT FAIL: {total} units unassigned at {arguments.reach:g} um ({summary})")
    sys.exit(1)


if __name__ == "__main__":
    main()
