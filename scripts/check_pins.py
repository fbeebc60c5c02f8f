# ------------------------------------------------------------------
# check_pins.py  Block pins alike in LEF, DEF, GDS, pin order
# ------------------------------------------------------------------

import re
import sys

import pya

# Values given by klayout -rd: lef_file, def_file, gds_file,
# pin_order_file, tech_file

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (-y, x),
    "W":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}
failures = 0


def check(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL':<6} {name:<28} {detail}")
    failures += not passed


def differences(first, second):
    """Count and first few of the items in one set and not the other"""
    apart = sorted(first ^ second, key=str)
    return f"{len(apart)} differ {' '.join(str(item) for item in apart[:3])}"


def read(path):
    with open(path) as handle:
        return handle.read()


# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

def lef_pins(text, dbu):
    """Pins of the one macro: name to direction, use and shapes"""
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(2), re.MULTILINE)
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.MULTILINE | re.DOTALL):
        name, body = found.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = set()
        layer = None
        for statement in re.finditer(r"\b(LAYER|RECT)\s+([^;]*);", body):
            kind, words = statement.group(1), statement.group(2).split()
            if kind == "LAYER":
                layer = words[0]
            elif len(words) == 4:
                shapes.add((layer, *(round(float(value) * dbu) for value in words)))
            else:
                raise ValueError(f"LEF pin {name} has a shape other than a plain rectangle")
        pins[name] = {"direction": direction.group(1) if direction else "INOUT",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    width, height = (round(float(value) * dbu) for value in size.groups())
    return macro.group(1), width, height, pins


# ------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------

def def_pins(text):
    """Pins of the PINS section, each port placed"""
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    pins = {}
    entries = re.split(r"^\s*-\s+", section.group(2), flags=re.MULTILINE)[1:]
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        shapes = set()
        ports = re.split(r"\+\s*PORT\b", entry)
        for port in ports[1:] if len(ports) > 1 else ports:
            placed = re.search(rf"\+\s*(?:PLACED|FIXED|COVER)\s+{POINT}\s+(\w+)", port)
            layers = re.findall(rf"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?{POINT}\s*{POINT}", port)
            if not placed or not layers:
                raise ValueError(f"DEF pin {name} has a port without placement or shape")
            origin_x, origin_y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for layer, *corners in layers:
                points = [ORIENTATIONS[orientation](int(x), int(y)) for x, y in zip(corners[0::2], corners[1::2])]
                xs = sorted(origin_x + x for x, _ in points)
                ys = sorted(origin_y + y for _, y in points)
                shapes.add((layer, xs[0], ys[0], xs[1], ys[1]))
        # Supply nets may come as several entries of one name
        pin = pins.setdefault(name, {"direction": direction.group(1) if direction else "INOUT",
                                     "use": use.group(1) if use else "SIGNAL", "shapes": set()})
        pin["shapes"] |= shapes
    return int(section.group(1)), len(entries), pins


# ------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------

def gds_pins(path, top_name, pin_layers, label_layers, def_dbu):
    """Pin shapes and labels of the top cell, by metal name. A label
    stands at its pin's centre, which may lie between DEF units."""
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"the GDS has no cell {top_name}")
    scale = layout.dbu * def_dbu

    def units(value):
        converted = value * scale
        if abs(converted - round(converted)) > 1e-6:
            raise ValueError(f"a GDS coordinate {value} is off the DEF grid")
        return round(converted)

    shapes = set()
    labels = []
    for metal, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                shapes.add((metal, units(box.left), units(box.bottom), units(box.right), units(box.top)))
    for metal, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    position = shape.text_trans.disp
                    labels.append((shape.text_string, metal, position.x * scale, position.y * scale))
    return shapes, labels


# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

def pin_order_rows(text):
    """Port rows and supply straps of the generated table"""
    ports = {}
    straps = set()
    for line in text.splitlines():
        words = line.split()
        if len(words) == 7 and words[0] in ("west", "south", "east", "north") and words[1].isdigit():
            edge, order, name, direction, layer, x, y = words
            ports[name] = (edge, int(order), direction, layer, x, y)
        elif len(words) == 6 and words[0] in ("VDD", "VSS"):
            straps.add(tuple(words))
    return ports, straps


def microns(value, dbu):
    return f"{value / dbu:.3f}"


try:
    # ------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------

    lef_text = read(lef_file)
    def_text = read(def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", def_text, re.MULTILINE)
    die = re.search(rf"^DIEAREA\s+{POINT}\s+{POINT}\s*;", def_text, re.MULTILINE)
    if not units or not die:
        raise ValueError("the DEF gives no units or die area")
    dbu = int(units.group(1))
    die_lx, die_ly = int(die.group(1)), int(die.group(2))

    design, width, height, lef = lef_pins(lef_text, dbu)
    announced, entries, placed = def_pins(def_text)
    if not lef or not placed:
        raise ValueError("the LEF or the DEF has no pins")

    # The abstract's origin is the die's lower left corner
    in_die = {name: {(layer, x0 + die_lx, y0 + die_ly, x1 + die_lx, y1 + die_ly)
                     for layer, x0, y0, x1, y1 in pin["shapes"]} for name, pin in lef.items()}

    # ------------------------------------------------------------------
    # Abstract against the routed design
    # ------------------------------------------------------------------

    check("def.count", entries == announced, f"{entries} pins, the PINS section announces {announced}")
    check("lef_def.names", set(lef) == set(placed), differences(set(lef), set(placed)))
    lef_shapes = {(name, *shape) for name, shapes in in_die.items() for shape in shapes}
    def_shapes = {(name, *shape) for name, pin in placed.items() for shape in pin["shapes"]}
    check("lef_def.shapes", lef_shapes == def_shapes,
          f"{len(lef_shapes)} LEF shapes, {differences(lef_shapes, def_shapes)}")
    lef_kinds = {(name, pin["direction"], pin["use"]) for name, pin in lef.items()}
    def_kinds = {(name, pin["direction"], pin["use"]) for name, pin in placed.items()}
    check("lef_def.directions", lef_kinds == def_kinds, differences(lef_kinds, def_kinds))

    # ------------------------------------------------------------------
    # Abstract against the stream
    # ------------------------------------------------------------------

    # The stream's pin and label layers come from the kit's LEF and DEF
    # layer map, the one that wrote the GDS
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    mapping = config.layer_map.to_string()
    pin_layers = {}
    label_layers = {}
    for metal, kind, number, datatype in re.findall(r"^(\w+)\.(PIN|LABEL)\s*:\s*(\d+)/(\d+)", mapping, re.MULTILINE):
        (pin_layers if kind == "PIN" else label_layers)[metal] = (int(number), int(datatype))
    used = {shape[0] for shapes in in_die.values() for shape in shapes}
    if not used <= set(pin_layers) or not used <= set(label_layers):
        raise ValueError(f"the layer map lacks pin or label layers of {sorted(used)}")

    gds_shapes, labels = gds_pins(gds_file, design, pin_layers, label_layers, dbu)
    all_lef = {shape for shapes in in_die.values() for shape in shapes}
    check("lef_gds.shapes", all_lef == gds_shapes,
          f"{len(gds_shapes)} GDS pin shapes, {differences(all_lef, gds_shapes)}")

    # Each pin has a label of its name on its layer inside one of its
    # shapes, and no label lies elsewhere
    misplaced = set()
    labelled = set()
    for name, metal, x, y in labels:
        inside = any(layer == metal and x0 <= x <= x1 and y0 <= y <= y1
                     for layer, x0, y0, x1, y1 in in_die.get(name, ()))
        if inside:
            labelled.add(name)
        else:
            misplaced.add(name)
    unlabelled = set(lef) - labelled
    check("lef_gds.labels", not misplaced and not unlabelled,
          f"{len(labels)} labels, {len(misplaced)} off their pin {sorted(misplaced)[:3]},"
          f" {len(unlabelled)} pins without one {sorted(unlabelled)[:3]}")

    # ------------------------------------------------------------------
    # Abstract against the pin order
    # ------------------------------------------------------------------

    ports, straps = pin_order_rows(read(pin_order_file))
    expected = {}
    expected_straps = set()
    for name, pin in lef.items():
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                expected_straps.add((name, layer, microns(x0, dbu), microns(x1 - x0, dbu),
                                     microns(y0, dbu), microns(y1, dbu)))
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"LEF pin {name} has {len(pin['shapes'])} shapes, one expected")
        layer, x0, y0, x1, y1 = next(iter(pin["shapes"]))
        edges = [edge for edge, touches in (("west", x0 <= 0), ("south", y0 <= 0),
                                            ("east", x1 >= width), ("north", y1 >= height)) if touches]
        expected[name] = (edges[0] if len(edges) == 1 else "none", pin["direction"].lower(), layer,
                          microns((x0 + x1) / 2, dbu), microns((y0 + y1) / 2, dbu))
    listed = {name: (edge, direction, layer, x, y) for name, (edge, _, direction, layer, x, y) in ports.items()}
    check("pin_order.ports", listed == expected,
          f"{len(listed)} ports listed, {differences(set(listed.items()), set(expected.items()))}")
    check("pin_order.straps", straps == expected_straps, f"{len(straps)} straps listed, {differences(straps, expected_straps)}")

    # The order numbers run along each edge
    wrong = []
    for edge in ("west", "south", "east", "north"):
        on_edge = [(name, row) for name, row in ports.items() if row[0] == edge]
        along = sorted(on_edge, key=lambda item: float(item[1][5] if edge in ("west", "east") else item[1][4]))
        wrong += [name for number, (name, row) in enumerate(along, 1) if row[1] != number]
    check("pin_order.order", not wrong, f"{len(wrong)} ports out of order {wrong[:3]}")

except Exception as error:
    print(f"FAIL   check_pins                   {error}")
    sys.exit(1)

print(f"{failures} checks failed" if failures else "all checks passed")
sys.exit(1 if failures else 0)
