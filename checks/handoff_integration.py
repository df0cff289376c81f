#!/usr/bin/env python3
"""Writes the empty top of the integration test, and its constraints, from the hand-off views."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_timing  # noqa: E402

BUFFER = "BUFx4_ASAP7_75t_R"

SDC_LINE = {
    "clock": re.compile(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \{(\w+)\}\]$"),
    "delay": re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) "
                        r".*\[get_ports \{([^} ]+)\}\]$"),
    "driver": re.compile(r"set_driving_cell -lib_cell (\w+) -pin \{(\w+)\} .*\[get_ports \{([^} ]+)\}\]$"),
    "load": re.compile(r"set_load -pin_load ([\d.]+) \[get_ports \{([^} ]+)\}\]$"),
}


def read_budgets(path):
    """Clocks, port delays, drivers and loads of the block's hand-off constraints."""
    budgets = {"clock": {}, "delay": {}, "driver": {}, "load": {}}
    for line in Path(path).read_text().splitlines():
        for kind, pattern in SDC_LINE.items():
            match = pattern.match(line)
            if not match:
                continue
            if kind == "clock":
                budgets["clock"][match.group(3)] = (match.group(1), float(match.group(2)))
            elif kind == "delay":
                _, value, clock, side, port = match.groups()
                budgets["delay"].setdefault(port, {})[side] = (clock, float(value))
            elif kind == "driver":
                budgets["driver"][match.group(3)] = (match.group(1), match.group(2))
            else:
                budgets["load"][match.group(2)] = float(match.group(1))
    if not budgets["clock"]:
        raise handoff_timing.CheckError("%s creates no clock" % path)
    return budgets


def first_value(pin, timing_type, path):
    for timing in pin["groups"]:
        if timing.attributes.get("timing_type") == timing_type:
            for table in timing.groups:
                if table.kind == "cell_rise":
                    values = table.attributes.get("values")
                    if values:
                        return float(values[0].split(",")[0])
    raise handoff_timing.CheckError("%s: clock pin has no %s" % (path, timing_type))


def read_model(path):
    """Pins of the model with their clocks, and each clock pin's latency."""
    library = handoff_timing.parse_liberty(path)
    cell = [cell for cell in library.children("cell") if cell.names == ["tld"]]
    if len(cell) != 1:
        raise handoff_timing.CheckError("%s has no cell tld" % path)
    pins = {}
    for group in cell[0].groups:
        members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
        for pin in members:
            pins[pin.names[0]] = {
                "direction": pin.attributes.get("direction", group.attributes.get("direction", "")),
                "clock": pin.attributes.get("clock", "false") == "true",
                "constant": pin.attributes.get("same_signal"),
                "groups": pin.children("timing"),
            }
    latencies = {}
    for name, pin in pins.items():
        if pin["clock"]:
            latencies[name] = (first_value(pin, "min_clock_tree_path", path)
                               + first_value(pin, "max_clock_tree_path", path)) / 2
    return pins, latencies


def pin_clocks(pin):
    kinds = ("setup_rising", "setup_falling", "rising_edge", "falling_edge")
    return sorted({timing.attributes.get("related_pin", "") for timing in pin["groups"]
                   if timing.attributes.get("timing_type") in kinds})


def write_top(path, pins, buses):
    bus_bits = {}
    for name, direction, bit_from, bit_to in buses:
        step = 1 if bit_to >= bit_from else -1
        for bit in range(bit_from, bit_to + step, step):
            bus_bits["%s[%d]" % (name, bit)] = (name, bit)
    ports = [(name, direction, "[%d:%d] " % (bit_from, bit_to)) for name, direction, bit_from, bit_to in buses]
    ports += [(name, pin["direction"], "") for name, pin in pins.items() if name not in bus_bits]
    lines = ["module tld_top (%s);" % ", ".join(name for name, _, _ in ports)]
    for name, direction, width in ports:
        lines.append("  %s %s%s;" % (direction, width, name))
        lines.append("  wire %s%s_block;" % (width, name))
    for name in sorted(pins):
        base, bit = bus_bits.get(name, (name, None))
        outer = name
        inner = "%s_block" % base if bit is None else "%s_block[%d]" % (base, bit)
        label = name.replace("[", "_").replace("]", "")
        if pins[name]["direction"] == "input":
            lines.append("  %s in_%s (.A(%s), .Y(%s));" % (BUFFER, label, outer, inner))
        else:
            lines.append("  %s out_%s (.A(%s), .Y(%s));" % (BUFFER, label, inner, outer))
    lines.append("  tld u_tld (%s);" % ", ".join(".%s(%s_block)" % (name, name) for name, _, _ in ports))
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_constraints(path, pins, latencies, budgets, faults, corner):
    clocks = budgets["clock"]
    clock_pins = sorted(name for name, pin in pins.items() if pin["clock"])
    if clock_pins != sorted(clocks):
        raise handoff_timing.CheckError("the model's clock pins are %s, the constraints' clock ports %s"
                                        % (" ".join(clock_pins), " ".join(sorted(clocks))))
    periods = {name: period for name, period in clocks.values()}
    lines = [
        "# tld_top, func mode (ps, fF)",
        "",
        "# Clocks",
        "# cfg_clk is clk divided by two, with rising edges aligned.",
    ]
    for port, (name, period) in sorted(clocks.items()):
        lines.append("create_clock -name %s -period %g -waveform {0 %g} [get_ports %s]"
                     % (name, period, period / 2, port))
    lines += [
        "set_propagated_clock [all_clocks]",
        "set_clock_uncertainty -setup 35 [all_clocks]",
        "set_clock_uncertainty -hold 8 [all_clocks]",
        "",
        "# On-chip variation",
        "# The model's clock-to-output arcs take the cell derate like any cell.",
        "set_timing_derate -early 0.95 -cell_delay",
        "set_timing_derate -late 1.05 -cell_delay",
        "set_timing_derate -early 0.95 -net_delay",
        "set_timing_derate -late 1.05 -net_delay",
        "",
        "set_case_analysis 0 [get_ports scan_en]",
        "",
        "# Outputs that the block ties, with the value that its model gives",
    ]
    for name in sorted(pins):
        if pins[name]["constant"] is not None and pins[name]["direction"] == "output":
            lines.append("set_case_analysis %s [get_ports {%s}]" % (pins[name]["constant"], name))
    lines += [
        "",
        "# Port budgets",
        "# These are the block's own. It counts them from its registers' mean clock",
        "# arrival, and registers beyond the ports sit on a tree balanced to it, so",
        "# here they count from the latency that the model gives its clock pins.",
    ]
    for port, (name, _) in sorted(clocks.items()):
        lines.append("# %s latency %.1f ps" % (name, latencies[port]))
    ports = {name: port for port, (name, _) in clocks.items()}
    for name in sorted(pins):
        pin = pins[name]
        if pin["clock"]:
            continue
        delays = budgets["delay"].get(name, {})
        if sorted(delays) != ["max", "min"] or delays["max"][0] != delays["min"][0] \
                or delays["max"][0] not in ports:
            faults.append("%s: port %s has no budget on one clock in the hand-off constraints" % (corner, name))
            continue
        clock = delays["max"][0]
        latency = latencies[ports[clock]]
        sign = 1 if pin["direction"] == "input" else -1
        for side in ("max", "min"):
            lines.append("set_%s_delay -clock %s -%s %.1f [get_ports {%s}]"
                         % (pin["direction"], clock, side, delays[side][1] + sign * latency, name))
    lines += ["", "# Drivers and loads"]
    for name in sorted(pins):
        if pins[name]["direction"] == "input" and name in budgets["driver"]:
            lines.append("set_driving_cell -lib_cell %s -pin %s [get_ports {%s}]"
                         % (budgets["driver"][name] + (name,)))
        elif pins[name]["direction"] == "output" and name in budgets["load"]:
            lines.append("set_load %g [get_ports {%s}]" % (budgets["load"][name], name))
    Path(path).write_text("\n".join(lines) + "\n")


def write_pin_list(path, pins):
    lines = []
    for name in sorted(pins):
        pin = pins[name]
        if not pin["clock"]:
            lines.append("%s\t%s\t%s" % (name, pin["direction"], " ".join(pin_clocks(pin)) or "-"))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, help="model path with {corner}")
    parser.add_argument("--sdc", required=True, help="the block's hand-off constraints")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []
    try:
        lef = handoff_timing.lef_pins(arguments.lef)
        budgets = read_budgets(arguments.sdc)
        interface = None
        for corner in arguments.corners:
            path = arguments.lib.format(corner=corner)
            pins, latencies = read_model(path)
            _, buses = handoff_timing.model_cell(path)
            for name in sorted(set(lef) | set(pins)):
                if name not in pins:
                    faults.append("%s: port %s of the abstract is not in the model" % (corner, name))
                elif name not in lef:
                    faults.append("%s: port %s of the model is not in the abstract" % (corner, name))
                elif lef[name] != pins[name]["direction"]:
                    faults.append("%s: port %s is %s in the abstract and %s in the model"
                                  % (corner, name, lef[name], pins[name]["direction"]))
            directions = {name: pin["direction"] for name, pin in pins.items()}
            if interface is None:
                interface = directions
                write_top(out / "tld_top.v", pins, buses)
                write_pin_list(out / "tld_top_pins.txt", pins)
            elif directions != interface:
                faults.append("%s: the model's ports differ from those of %s" % (corner, arguments.corners[0]))
            write_constraints(out / ("tld_top_%s.sdc" % corner), pins, latencies, budgets, faults, corner)
    except (handoff_timing.CheckError, OSError, ValueError, KeyError) as error:
        faults.append(str(error))
    for fault in faults:
        print("FAIL: %s" % fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
