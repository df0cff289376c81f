#!/usr/bin/env python3
"""Power of a sign-off run by part of the block, and the macros' access rates."""
import argparse
import glob
import json
import os
import re
import sys
import tomllib

CLOCK_PORTS = ("clk", "cfg_clk")
TOLERANCE_MW = 0.1

FLOP_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")

REGISTER_GROUPS = [
    ("line state", re.compile(r"^g_buffer\[\d+\]\.u_buffer\.line_(valid|error)\[")),
    ("write buffer", re.compile(r"^g_buffer\[\d+\]\.u_buffer\.buffer_")),
    ("prefetcher", re.compile(r"^u_prefetch\.")),
    ("aligner", re.compile(r"^u_aligner\.")),
    ("decoder", re.compile(r"^u_decoder\.")),
    ("shadow", re.compile(r"^u_shadow\.")),
    ("configuration", re.compile(r"^u_csr\.")),
    ("other", re.compile(r"")),
]


def fail(message):
    sys.exit(f"power_parts: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as file:
        return file.read()


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        if len(fields) != 6 or name in rows:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        if abs(internal + switching + leakage - total) > 1e-9:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
        rows[name] = (cell, internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("foreach {objects setter}"):
            break
        found = setting.match(line)
        if not found:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        try:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
    else:
        fail(f"{path}: ends before its annotation loop")
    return activity


def read_netlist(path):
    """Cells and single-bit pin connections of a flat netlist, and its assigns."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    statement_head = re.compile(r"^(module|endmodule|input|output|inout|wire|supply0|supply1)\b")
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]*|\{[^}]*\})\s*\)")
    cells, pins, aliases = {}, {}, []
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement_head.match(statement):
            continue
        if statement.startswith("assign "):
            sides = [side.strip().lstrip("\\") for side in statement[len("assign "):].split("=")]
            if len(sides) != 2:
                fail(f"{path}: unparsed assign: {statement[:120]}")
            aliases.append(sides)
            continue
        found = instance.match(statement)
        if not found:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        name = found.group(2).lstrip("\\")
        cells[name] = found.group(1)
        body = found.group(3)
        if body.count("(") != body.count(")"):
            fail(f"{path}: unbalanced connections of {name}")
        connected = {}
        for pin in connection.finditer(body):
            net = pin.group(2)
            if net and not net.startswith("{"):
                connected[pin.group(1)] = net.lstrip("\\")
        if body.count(".") and not connected and "{" not in body:
            fail(f"{path}: unparsed connections of {name}")
        pins[name] = connected
    if not cells:
        fail(f"{path}: no instances")
    return cells, pins, aliases


def clock_network(cells, pins, aliases):
    """Clock buffers and clock gates, found by tracing the clock ports through them."""
    loads = {}
    for name, connected in pins.items():
        for pin, net in connected.items():
            loads.setdefault(net, []).append((name, pin))
    for target, source in aliases:
        loads.setdefault(source, []).append((None, target))

    buffers, gates, sinks = set(), set(), {}
    clock_nets = set()
    waiting = [port for port in CLOCK_PORTS if port in loads]
    if not waiting:
        fail("no clock port in the netlist")
    while waiting:
        net = waiting.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads.get(net, []):
            if name is None:
                waiting.append(pin)
            elif BUFFER_CELL.match(cells[name]) and pin == "A":
                buffers.add(name)
                waiting.append(pins[name].get("Y", ""))
            elif GATE_CELL.match(cells[name]) and pin == "CLK":
                gates.add(name)
                waiting.append(pins[name].get("GCLK", ""))
            else:
                sinks.setdefault(net, []).append((name, pin))
    return buffers, gates, clock_nets, sinks


def macro_clock_energy(power_dir, macro_cells):
    """Energy (J) of one rising plus one falling edge on each macro's clock pin."""
    energy = {}
    for path in sorted(glob.glob(os.path.join(power_dir, "*.lib"))):
        text = read_text(path)
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text)
        if not unit or not re.search(r'voltage_unit\s*:\s*"1V"', text):
            fail(f"{path}: no 1 V and pf or ff units")
        scale = {"pf": 1e-12, "ff": 1e-15}[unit.group(1)]
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        if not cell or cell.group(1) not in macro_cells:
            continue
        clock_pin = re.search(r"pin\s*\(\s*clk\s*\)(.*?)\n    \}", text, re.S)
        if not clock_pin:
            fail(f"{path}: no clk pin")
        edges = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r'\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]*)"', clock_pin.group(1))
            if not table:
                fail(f"{path}: no {kind} on clk")
            values = {float(value) for value in table.group(1).split(",")}
            if len(values) != 1:
                fail(f"{path}: {kind} on clk depends on slew, which this script does not model")
            edges.append(values.pop() * scale)
        energy[cell.group(1)] = sum(edges)
    for cell in macro_cells:
        if cell not in energy:
            fail(f"no Liberty with the clk power of {cell} in {power_dir}")
    return energy


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by part of the block.")
    parser.add_argument("power_dir", help="the power folder of a sign-off run")
    parser.add_argument("netlist", help="the final netlist that the run signed off")
    parser.add_argument("limits", help="the limits file, for the macros' specification powers")
    parser.add_argument("--activity", help="default: POWER_DIR/../activity/activity.tcl")
    parser.add_argument("--report", help="default: POWER_DIR/../report.json")
    arguments = parser.parse_args()
    run_dir = os.path.dirname(os.path.abspath(arguments.power_dir))
    activity_path = arguments.activity or os.path.join(run_dir, "activity", "activity.tcl")
    report_path = arguments.report or os.path.join(run_dir, "report.json")

    # Inputs
    rows = read_instances(os.path.join(arguments.power_dir, "instances.tsv"))
    activity = read_activity(activity_path)
    cells, pins, aliases = read_netlist(arguments.netlist)
    try:
        macro_mw = tomllib.loads(read_text(arguments.limits))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError):
        fail(f"{arguments.limits}: no [power] macro_mw")
    try:
        report = json.loads(read_text(report_path))
        signoff_mw = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"{report_path}: no power_mw figure")

    missing = [name for name in cells if name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {missing[0]}: not this run's netlist")
    if "clk" not in activity:
        fail(f"{activity_path}: no activity on clk")
    cycle_rate = activity["clk"][0] / 2

    buffers, gates, clock_nets, sinks = clock_network(cells, pins, aliases)
    macro_names = sorted(name for name, row in rows.items() if row[0] in macro_mw)
    energy = macro_clock_energy(arguments.power_dir, {rows[name][0] for name in macro_names})

    # Parts in mW, each [count, internal, switching, leakage]
    order = ["macros, specification figure", "macros, clock pins", "macros, leakage and other pins"]
    order += [f"flip-flops, {group}" for group, _ in REGISTER_GROUPS]
    order += ["clock buffers", "clock gates", "other cells"]
    parts = {part: [0, 0.0, 0.0, 0.0] for part in order}

    def add(part, count, internal, switching, leakage):
        entry = parts[part]
        entry[0] += count
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3

    clocked_pins = {(name, pin) for loads in sinks.values() for name, pin in loads}
    for name in macro_names:
        if (name, "clk") not in clocked_pins:
            fail(f"{name}: no clock reaches its clk pin in {arguments.netlist}")

    macro_lines = []
    for name, (cell, internal, switching, leakage) in rows.items():
        if cell in macro_mw:
            for pin in ("clk", "ce_in"):
                if f"{name}.{pin}" not in activity:
                    fail(f"{activity_path}: no activity on {name}.{pin}")
            clock_rate = activity[f"{name}.clk"][0]
            clock_w = clock_rate / 2 * energy[cell]
            if clock_w > internal * 1.001:
                fail(f"{name}: clock pin power {clock_w * 1e3:.4f} mW above its internal power")
            add("macros, specification figure", 1, macro_mw[cell] / 1e3, 0, 0)
            add("macros, clock pins", 0, clock_w, 0, 0)
            add("macros, leakage and other pins", 0, internal - clock_w, switching, leakage)
            macro_lines.append((name, cell, activity[f"{name}.ce_in"][1], clock_rate / 2 / cycle_rate, clock_w))
        elif GATE_CELL.match(cell):
            if name not in gates:
                fail(f"{name}: a clock gate that no clock reaches")
            add("clock gates", 1, internal, switching, leakage)
        elif FLOP_CELL.match(cell):
            register = name.split("$")[0]
            group = next(group for group, pattern in REGISTER_GROUPS if pattern.match(register))
            add(f"flip-flops, {group}", 1, internal, switching, leakage)
        elif name in buffers:
            add("clock buffers", 1, internal, switching, leakage)
        else:
            if name not in cells and internal + switching + leakage > 0:
                fail(f"{name} draws power but is not in {arguments.netlist}")
            add("other cells", 1, internal, switching, leakage)

    # Tables
    print(f"{'part':<36} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  (mW)")
    total = 0.0
    for part in order:
        count, internal, switching, leakage = parts[part]
        part_total = internal + switching + leakage
        if part == "macros, specification figure":
            part_total = internal
            print(f"{part:<36} {count:>7} {'':>9} {'':>9} {'':>9} {part_total:>9.3f}")
        else:
            print(f"{part:<36} {count if count else '':>7} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {part_total:>9.3f}")
        total += part_total
    flops_mw = sum(sum(parts[f"flip-flops, {group}"][1:]) for group, _ in REGISTER_GROUPS)
    print(f"{'total':<36} {len(rows):>7} {'':>9} {'':>9} {'':>9} {total:>9.3f}")
    print(f"{'sign-off total (report.json)':<36} {'':>7} {'':>9} {'':>9} {'':>9} {signoff_mw:>9.3f}")
    print(f"flip-flops {flops_mw:.3f} mW, clock buffers and gates "
          f"{sum(parts['clock buffers'][1:]) + sum(parts['clock gates'][1:]):.3f} mW "
          f"(sign-off's clock group {report['figures'].get('clock_power_mw', float('nan')):.3f} mW)")
    print(f"clock nets {len(clock_nets)}, clock sinks {sum(len(loads) for loads in sinks.values())}, "
          f"cycle {1e9 / cycle_rate:.4f} ns")

    print()
    print(f"{'macro':<40} {'cell':<16} {'ce_in duty':>10} {'clk edges':>10} {'clk pin mW':>10}")
    for name, cell, duty, edges, clock_w in macro_lines:
        print(f"{name:<40} {cell:<16} {duty:>10.4f} {edges:>10.4f} {clock_w * 1e3:>10.4f}")
    for cell in sorted({line[1] for line in macro_lines}):
        accessed = sum(line[2] for line in macro_lines if line[1] == cell)
        print(f"{cell} accessed per cycle: {accessed:.3f}")
    print(f"macros accessed per cycle: {sum(line[2] for line in macro_lines):.3f}")

    if abs(total - signoff_mw) > TOLERANCE_MW:
        fail(f"parts add up to {total:.3f} mW, sign-off's total is {signoff_mw:.3f} mW")


if __name__ == "__main__":
    main()
