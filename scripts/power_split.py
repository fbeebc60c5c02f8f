#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_split.py  Sign-off power by group, unit and clock gate
# ------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

GROUP_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
MACRO = re.compile(r"^fake(ram|regfile)_")
CLOCK_GATE = re.compile(r"^ICGx")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_PORTS = ("clk", "aclk")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")

# Groups other than units, in report order, with the names that
# leakage.tcl gives them
NAMED_GROUPS = (
    (r"^spare_", "spares"),
    (r"^(clkbuf|clkload|axi_clock_delay)", "clock tree"),
    (r"^hold[0-9]+$", "hold buffers"),
    (r"^(rebuffer|load_slew)[0-9]+$", "repair buffers"),
    (r"^remap[0-9]+$", "repair gates"),
    (r"^(input|output)[0-9]+$", "port buffers"),
    (r"^scan_(enable|out)_", "scan buffers"),
    (r"^_[0-9_]+$", "top level"),
)
GROUP_ORDER = ("clock tree", "hold buffers", "repair buffers", "repair gates", "port buffers",
               "scan buffers", "spares", "top level", "other", "macros", "fill, tap and decap")


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL   power_split: {message}")
    sys.exit(1)


# Release 1.1's ECO cells carry its prefix ahead of the unit's name
def unit_of(name, master):
    if MACRO.match(master):
        return "macros"
    if PHYSICAL.match(master):
        return "fill, tap and decap"
    found = re.match(r"^(?:eco[0-9]+_)?(u_[A-Za-z0-9]+)[./]", name)
    if found:
        return found.group(1)
    for pattern, group in NAMED_GROUPS:
        if re.search(pattern, name):
            return group
    return "other"


def ordered(groups):
    units = sorted(group for group in groups if group.startswith("u_"))
    return units + [group for group in GROUP_ORDER if group in groups]


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_figures(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the figures of {path}: {error}")
    missing = [name for name in GROUP_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    return figures


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise InputError(f"{path} has the columns {header}, not {INSTANCE_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(INSTANCE_COLUMNS):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"cannot parse line {number} of {path}: {line.strip()[:80]}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path} has no instances")
    return rows


# Density (transitions per second) and duty of every pin and port. The
# file ends with the loop that applies them, which is taken as one block.
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    while lines and not lines[-1].strip():
        lines.pop()
    applier = next((number for number, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    for number, line in enumerate(lines[:applier], 1):
        found = ACTIVITY.match(line)
        try:
            if not found:
                raise ValueError
            density, duty = float(found.group(2)), float(found.group(3))
        except ValueError:
            raise InputError(f"cannot parse line {number} of {path}: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        activity[name] = (density, duty)
    block = "\n".join(lines[applier:])
    if applier == len(lines) or block.count("{") != block.count("}") or "set_power_pin_activity" not in block:
        raise InputError(f"{path} does not end with the loop that applies its activities")
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


# Master and pin connections of every instance of a flat netlist
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        body = re.sub(r"//.*$", "", handle.read(), flags=re.MULTILINE)
    found = re.search(r"^\s*endmodule\s*\Z", body, flags=re.MULTILINE)
    if not found:
        raise InputError(f"{path} does not end with endmodule")
    body = body[:found.start()]

    instances = {}
    line = 1
    for statement in body.split(";"):
        start = line + statement.count("\n") - statement.lstrip().count("\n")
        line += statement.count("\n")
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        found = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.DOTALL)
        if not found:
            raise InputError(f"cannot parse the statement at line {start} of {path}: {statement.splitlines()[0][:80]}")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(found.group(3))}
        instances[found.group(2).lstrip("\\")] = (found.group(1), pins)
    if not instances:
        raise InputError(f"{path} has no instances")
    return instances


# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# From each clock port through buffers, inverters and clock gates to
# the flip-flops: root and nearest gate of each flop, and the tree
# buffers behind each gate
def trace_clocks(instances):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and not net.startswith("{"):
                loads[net].append((name, pin))

    flops = {}
    gated_buffers = set()
    gate_roots = {}
    macro_pins = []
    others = []
    queue = deque((port, port, None) for port in CLOCK_PORTS)
    seen = set()
    while queue:
        net, root, gate = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master, pins = instances[name]
            if (BUFFER.match(master) and pin == "Y") or (CLOCK_GATE.match(master) and pin == "GCLK"):
                continue
            if BUFFER.match(master) and pin == "A":
                if gate:
                    gated_buffers.add(name)
                queue.append((pins["Y"], root, gate))
            elif CLOCK_GATE.match(master) and pin == "CLK":
                gate_roots[name] = root
                queue.append((pins["GCLK"], root, name))
            elif FLOP.match(master) and pin == "CLK":
                flops[name] = (root, gate)
            elif MACRO.match(master):
                macro_pins.append(f"{name}.{pin}")
            else:
                others.append(f"{name}.{pin} ({master})")
    return flops, gate_roots, gated_buffers, macro_pins, others


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off output by group, unit and clock gate.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--netlist", help="routed netlist, by default the folder's layout/final.v")
    parser.add_argument("--gates", help="table of every clock gate to write")
    parser.add_argument("-o", "--output", help="report to write, by default standard output")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    netlist_path = Path(arguments.netlist) if arguments.netlist else folder / "layout" / "final.v"
    try:
        for path in (folder / "report.json", folder / "power" / "instances.tsv",
                     folder / "activity" / "activity.tcl", netlist_path):
            if not path.is_file():
                raise InputError(f"{path} does not exist")
        figures = read_figures(folder / "report.json")
        rows = read_instances(folder / "power" / "instances.tsv")
        activity = read_activity(folder / "activity" / "activity.tcl")
        instances = read_netlist(netlist_path)
    except (OSError, InputError) as error:
        fail(str(error))

    lines = []
    out = lines.append
    out("# Power of the sign-off workload, from its own output (TT corner)")
    out(f"# sign-off   {folder}")
    out(f"# netlist    {netlist_path}")
    if "workload_ns" not in figures or CLOCK_PORTS[0] not in activity:
        fail(f"no workload length or {CLOCK_PORTS[0]} activity in {folder}")
    out(f"# workload   {figures['workload_ns']:.1f} ns, {CLOCK_PORTS[0]} at "
        f"{activity[CLOCK_PORTS[0]][0] / 2e6:.1f} MHz in the activity")
    out("")

    # Groups
    logic = figures["power_mw"] - figures["macro_power_mw"]
    instance_total = sum(row[5] for row in rows) * 1e3
    out("Power by group (report.json)")
    for name in GROUP_FIGURES:
        out(f"  {name[:-3]:<28} {figures[name]:10.4f} mW")
    out(f"  {'logic (power - macro)':<28} {logic:10.4f} mW")
    out(f"  {'instances.tsv total':<28} {instance_total:10.4f} mW")
    macro_rows = sum(row[5] for row in rows if MACRO.match(row[1])) * 1e3
    out(f"  {'instances.tsv macros':<28} {macro_rows:10.4f} mW")
    out(f"  {'macro power beyond them':<28} {figures['macro_power_mw'] - macro_rows:10.4f} mW")
    out("")

    # Units
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, master, internal, switching, leakage, total in rows:
        entry = units[unit_of(name, master)]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    out("Power by unit (instances.tsv)")
    out(f"  {'unit':<22} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7}")
    out(f"  {'':<22} {'':>7} {'(mW)':>10} {'(mW)':>10} {'(mW)':>10} {'(mW)':>10} {'(%)':>7}")
    for unit in ordered(units):
        count, internal, switching, leakage, total = units[unit]
        out(f"  {unit:<22} {count:7d} {internal * 1e3:10.4f} {switching * 1e3:10.4f} {leakage * 1e3:10.4f} "
            f"{total * 1e3:10.4f} {100 * total / (instance_total * 1e-3):7.2f}")
    out("")

    # Clock gates
    flops, gate_roots, gated_buffers, macro_pins, others = trace_clocks(instances)
    gates = {}
    for name, root in gate_roots.items():
        try:
            clock_in = activity[f"{name}.CLK"][0]
            clock_out = activity[f"{name}.GCLK"][0]
            root_density = activity[root][0]
        except KeyError as error:
            fail(f"no activity for {error} of the clock gate {name}")
        if clock_in <= 0 or root_density <= 0:
            fail(f"the clock gate {name} has no clock toggling at its input")
        gates[name] = {"root": root, "in": clock_in, "out": clock_out,
                       "passed": clock_out / root_density, "flops": 0}
    if not gates:
        fail(f"no clock gate is found on the clock trees of {netlist_path}")
    missing = [name for name, (master, pins) in instances.items() if CLOCK_GATE.match(master) and name not in gates]
    if missing:
        fail(f"{len(missing)} clock gates are on no clock tree, such as {missing[0]}")

    all_flops = {name: unit_of(name, master) for name, (master, pins) in instances.items() if FLOP.match(master)}
    by_unit = defaultdict(lambda: {"flops": 0, "gated": 0, "gates": 0, "held": 0.0, "held_pins": 0.0, "untraced": 0})
    mismatched = 0
    for name, unit in all_flops.items():
        entry = by_unit[unit]
        entry["flops"] += 1
        if name not in flops:
            entry["untraced"] += 1
            continue
        root, gate = flops[name]
        root_density = activity[root][0]
        pin = activity.get(f"{name}.CLK")
        if pin is None:
            fail(f"no activity for the clock pin of {name}")
        entry["held_pins"] += 1 - pin[0] / root_density
        if gate:
            entry["gated"] += 1
            gates[gate]["flops"] += 1
            entry["held"] += 1 - gates[gate]["passed"]
            if abs(pin[0] - gates[gate]["out"]) > 0.01 * max(gates[gate]["out"], 1.0):
                mismatched += 1
    for name, gate in gates.items():
        by_unit[unit_of(name, "ICG")]["gates"] += 1

    out("Clock gating over the workload")
    out("  held off: share of the clock edges of the unit's flip-flops on a clock tree that its gates")
    out("  suppress, from the gates' own pins (gates) and from the flops' clock pins (flops); rate: gated")
    out("  over input clock toggles, weighted by the flops behind each gate; untraced: flops on no tree")
    out(f"  {'unit':<22} {'gates':>6} {'flops':>7} {'gated':>7} {'rate':>8} {'held off':>9} {'flops':>7} {'untraced':>9}")
    out(f"  {'':<22} {'':>6} {'':>7} {'':>7} {'':>8} {'gates (%)':>9} {'(%)':>7} {'':>9}")
    total_flops = total_traced = total_gated = total_held = total_held_pins = 0
    for unit in ordered(by_unit):
        entry = by_unit[unit]
        weighted = [(gate["flops"], gate["out"] / gate["in"]) for name, gate in gates.items()
                    if unit_of(name, "ICG") == unit and gate["flops"]]
        behind = sum(count for count, rate in weighted)
        rate = f"{sum(count * rate for count, rate in weighted) / behind:8.4f}" if behind else f"{'-':>8}"
        traced = entry["flops"] - entry["untraced"]
        if traced:
            held = f"{100 * entry['held'] / traced:9.2f} {100 * entry['held_pins'] / traced:7.2f}"
        else:
            held = f"{'-':>9} {'-':>7}"
        out(f"  {unit:<22} {entry['gates']:6d} {entry['flops']:7d} {entry['gated']:7d} {rate} {held} {entry['untraced']:9d}")
        total_flops += entry["flops"]
        total_traced += traced
        total_gated += entry["gated"]
        total_held += entry["held"]
        total_held_pins += entry["held_pins"]
    if not total_traced:
        fail(f"no flip-flop is found on the clock trees of {netlist_path}")
    out(f"  {'block':<22} {len(gates):6d} {total_flops:7d} {total_gated:7d} {'':>8} "
        f"{100 * total_held / total_traced:9.2f} {100 * total_held_pins / total_traced:7.2f} "
        f"{total_flops - total_traced:9d}")
    rates = sorted(gate["out"] / gate["in"] for gate in gates.values())
    out(f"  gate rates: median {rates[len(rates) // 2]:.4f}, lowest {rates[0]:.4f}, highest {rates[-1]:.4f}; "
        f"{sum(1 for gate in gates.values() if not gate['flops'])} gates drive no flop")
    out(f"  {mismatched} gated flops whose clock pin toggles more than 1% off their gate's output")
    out(f"  {len(macro_pins)} macro clock pins and {len(others)} other loads on the clock trees"
        + (f", such as {others[0]}" if others else ""))
    out("")

    # Clock tree power
    tree = {"root trees": [0, 0.0, 0.0, 0.0, 0.0], "gated subtrees": [0, 0.0, 0.0, 0.0, 0.0],
            "clock gates": [0, 0.0, 0.0, 0.0, 0.0]}
    for name, master, internal, switching, leakage, total in rows:
        if CLOCK_GATE.match(master):
            part = "clock gates"
        elif unit_of(name, master) == "clock tree":
            part = "gated subtrees" if name in gated_buffers else "root trees"
        else:
            continue
        entry = tree[part]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    out("Clock tree (instances.tsv)")
    out(f"  {'part':<22} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
    for part, (count, internal, switching, leakage, total) in tree.items():
        out(f"  {part:<22} {count:7d} {internal * 1e3:10.4f} {switching * 1e3:10.4f} {leakage * 1e3:10.4f} "
            f"{total * 1e3:10.4f} mW")
    out("")

    # Machine-readable figures
    def key(text):
        return re.sub(r"[^A-Za-z0-9_]+", "_", text).strip("_")
    for name in GROUP_FIGURES:
        out(f"POWER group_{name} {figures[name]:.6f}")
    out(f"POWER group_logic_power_mw {logic:.6f}")
    out(f"POWER instances_total_mw {instance_total:.6f}")
    out(f"POWER instances_macro_mw {macro_rows:.6f}")
    for unit in ordered(units):
        count, internal, switching, leakage, total = units[unit]
        for label, value in (("internal", internal), ("switching", switching), ("leakage", leakage), ("total", total)):
            out(f"POWER unit_{key(unit)}_{label}_mw {value * 1e3:.6f}")
    for unit in ordered(by_unit):
        entry = by_unit[unit]
        traced = entry["flops"] - entry["untraced"]
        if traced:
            out(f"POWER gating_{key(unit)}_held_off_pct {100 * entry['held'] / traced:.3f}")
    out(f"POWER gating_block_held_off_pct {100 * total_held / total_traced:.3f}")
    for part, (count, internal, switching, leakage, total) in tree.items():
        out(f"POWER clock_{key(part)}_total_mw {total * 1e3:.6f}")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)

    if arguments.gates:
        with open(arguments.gates, "w") as handle:
            handle.write("gate\tunit\troot\tclock_in_per_s\tgated_out_per_s\trate\tflops\n")
            for name in sorted(gates):
                gate = gates[name]
                handle.write(f"{name}\t{unit_of(name, 'ICG')}\t{gate['root']}\t{gate['in']:.6g}\t{gate['out']:.6g}\t"
                             f"{gate['out'] / gate['in']:.6f}\t{gate['flops']}\n")
    print(f"power_split: {len(gates)} clock gates, {total_flops} flops, {len(rows)} instances"
          + (f", report {arguments.output}" if arguments.output else ""), file=sys.stderr)


if __name__ == "__main__":
    main()
