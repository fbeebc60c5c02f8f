#!/usr/bin/env python3
# ------------------------------------------------------------------
# grade_cells.py  Cell count and SLVT share of a design
# ------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
THRESHOLD = re.compile(r"_ASAP7_75t_([A-Z]+)$")
MACRO = re.compile(r"^fake(ram|regfile)_")
THRESHOLD_TYPES = ("R", "L", "SL")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL   grade_cells: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# Instance name and master of every component of a DEF
def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = None
    for number, line in enumerate(lines):
        found = re.match(r"^COMPONENTS\s+(\d+)\s*;\s*$", line)
        if found:
            start, declared = number, int(found.group(1))
            break
    if start is None:
        raise ParseError(f"{path} has no COMPONENTS section")

    cells = []
    statement, first = "", None
    for number in range(start + 1, len(lines)):
        line = lines[number].strip()
        if line == "END COMPONENTS":
            break
        if not line:
            continue
        if not statement and not line.startswith("-"):
            raise ParseError(f"cannot parse line {number + 1} of {path}: {line[:80]}")
        if not statement:
            first = number
        statement += " " + line
        if line.endswith(";"):
            found = re.match(r"^\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$", statement)
            if not found:
                raise ParseError(f"cannot parse the component at line {first + 1} of {path}: {statement.strip()[:80]}")
            cells.append((found.group(1), found.group(2)))
            statement = ""
    else:
        raise ParseError(f"{path} has no END COMPONENTS")
    if statement:
        raise ParseError(f"the component at line {first + 1} of {path} has no closing semicolon")
    if len(cells) != declared:
        raise ParseError(f"{path} declares {declared} components and lists {len(cells)}")
    return cells


# Instance name and master of every instance of a flat netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.sub(r"^\s*//.*$", "", text, flags=re.MULTILINE)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", body, flags=re.MULTILINE)
    if len(modules) != 1:
        raise ParseError(f"{path} holds {len(modules)} modules, not one flat module")
    found = re.search(r"^\s*endmodule\s*\Z", body, flags=re.MULTILINE)
    if not found:
        raise ParseError(f"{path} does not end with endmodule")
    body = body[:found.start()]

    cells = []
    line = 1
    for statement in body.split(";"):
        start = line + statement.count("\n") - statement.lstrip().count("\n")
        line += statement.count("\n")
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        found = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.DOTALL)
        if not found:
            raise ParseError(f"cannot parse the statement at line {start} of {path}: {statement.splitlines()[0][:80]}")
        if found.group(1) in modules:
            raise ParseError(f"{path} instantiates its own module {found.group(1)}")
        cells.append((found.group(2).lstrip("\\"), found.group(1)))
    if not cells:
        raise ParseError(f"{path} has no instances")
    return cells


# Unit lines, the total and the count of each threshold type of the
# synthesis report
def read_units(path):
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            found = re.match(r"^(\w+)\s+(\d+)\s*$", line)
            if not found or found.group(1) in counts:
                raise ParseError(f"cannot parse line {number} of {path}: {line.strip()[:80]}")
            counts[found.group(1)] = int(found.group(2))
    for name in ("total", "vt_L", "vt_SL"):
        if name not in counts:
            raise ParseError(f"{path} has no {name} line")
    # The total counts the macros, which have no threshold type
    units = sum(count for name, count in counts.items() if name != "total" and not name.startswith("vt_"))
    types = sum(count for name, count in counts.items() if name.startswith("vt_"))
    if units != counts["total"] or types > counts["total"]:
        raise ParseError(f"{path} gives a total of {counts['total']}, its units add up to {units} "
                         f"and its threshold types to {types}")
    if not set(name for name in counts if name.startswith("vt_")) <= {"vt_R", "vt_L", "vt_SL"}:
        raise ParseError(f"{path} has threshold types other than R, L and SL")
    return counts


def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"^\s*set\s+(planned_cells|slvt_share_limit)\s+([0-9.]+)\s*$", line)
                if found:
                    values[found.group(1)] = float(found.group(2))
    for name in ("planned_cells", "slvt_share_limit"):
        if name not in values:
            raise ParseError(f"no {name} in {', '.join(paths)}")
    return values


def read_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    if not isinstance(limits.get("cells"), int):
        raise ParseError(f"{path} has no cells limit")
    return limits["cells"]


# ------------------------------------------------------------------
# Counts by kind and threshold type
# ------------------------------------------------------------------

def classify(cells, spare_prefix):
    counts = {"logic": dict.fromkeys(THRESHOLD_TYPES, 0), "spare": dict.fromkeys(THRESHOLD_TYPES, 0),
              "physical": 0, "macro": 0}
    for name, master in cells:
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        if MACRO.match(master):
            counts["macro"] += 1
            continue
        found = THRESHOLD.search(master)
        if not found or found.group(1) not in THRESHOLD_TYPES:
            raise ParseError(f"cell {name} has master {master} of no threshold type in {', '.join(THRESHOLD_TYPES)}")
        kind = "spare" if spare_prefix and name.startswith(spare_prefix) else "logic"
        counts[kind][found.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cell count and SLVT share of a DEF, netlist or synthesis report.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    source.add_argument("--units", help="units report of synthesis")
    parser.add_argument("--settings", action="append", required=True, help="settings files, later ones override")
    parser.add_argument("--limits", required=True, help="limits file with the cells ceiling")
    parser.add_argument("--spare-prefix", default="")
    parser.add_argument("--check", action="append", required=True, choices=["slvt_share", "cell_count"])
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        cell_limit = read_limit(arguments.limits)
        if arguments.units:
            units = read_units(arguments.units)
            path = arguments.units
            logic = {"R": units.get("vt_R", 0), "L": units["vt_L"], "SL": units["vt_SL"]}
            counts = {"logic": logic, "spare": dict.fromkeys(THRESHOLD_TYPES, 0), "physical": 0,
                      "macro": units["total"] - sum(logic.values())}
        else:
            path = arguments.def_file or arguments.netlist
            cells = read_def(path) if arguments.def_file else read_netlist(path)
            counts = classify(cells, arguments.spare_prefix)
    except (OSError, ParseError, tomllib.TOMLDecodeError) as error:
        fail(str(error))

    # Counts
    logic = sum(counts["logic"].values())
    spares = sum(counts["spare"].values())
    # RVT is printed only where a design has it, so that the grade's
    # lines stay as they were
    def flavours(group):
        text = f"LVT {group['L']:6d}  SLVT {group['SL']:6d}"
        if counts["logic"]["R"] or counts["spare"]["R"]:
            text = f"RVT {group['R']:6d}  {text}"
        return text

    print(f"       {path}")
    print(f"       logic cells  {logic:7d}  {flavours(counts['logic'])}")
    print(f"       spare cells  {spares:7d}  {flavours(counts['spare'])}"
          f"  (named {arguments.spare_prefix or 'nothing'}*)")
    print(f"       left out     {counts['physical']:7d}  fill, decap and tap cells")
    print(f"       macros       {counts['macro']:7d}")
    if logic == 0:
        fail(f"no logic cells in {path}")

    # Checks
    failures = 0
    if "slvt_share" in arguments.check:
        limit = settings["slvt_share_limit"]
        share = counts["logic"]["SL"] / logic
        with_spares = (counts["logic"]["SL"] + counts["spare"]["SL"]) / (logic + spares)
        passed = share <= limit and with_spares <= limit
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL':<6} slvt_share  {100 * share:.1f}% of {logic:,} logic cells, "
              f"{100 * with_spares:.1f}% with the {spares:,} spares, limit {100 * limit:.0f}%")
    if "cell_count" in arguments.check:
        planned = int(settings["planned_cells"])
        passed = planned / 2 <= logic <= cell_limit
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL':<6} cell_count  {logic:,} logic cells, {100 * logic / planned:.0f}% "
              f"of the planned {planned:,}, at least half of it and at most the limit of {cell_limit:,}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
