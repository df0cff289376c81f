#!/usr/bin/env python3
"""Holds the hand-off timing models to the port timing of the routed block."""

import argparse
import re
import statistics
import sys
from pathlib import Path

# The model may differ from the block by what its tables lose. Input slews
# and the clock slew at the pin are 0 ps, the first index of every table,
# but the output loads (4 and 10 fF) fall between table points, where the
# port buffers' delay bends by up to about 1 ps. On top of this the model
# may be pessimistic by the spread of an input's endpoints.
INTERPOLATION_PS = 2.0


class CheckError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError("%s line %d: unparsed text %r" % (path, line, text[position:position + 20]))
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, position))
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = liberty_tokens(text, path)
    index = 0

    def where():
        position = tokens[min(index, len(tokens) - 1)][1]
        return "%s line %d" % (path, text.count("\n", 0, position) + 1)

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError("%s ends inside a group" % path)
        token = tokens[index][0]
        if expected is not None and token != expected:
            raise CheckError("%s: %r where %r belongs" % (where(), token, expected))
        index += 1
        return token

    def statements(group):
        while True:
            if index >= len(tokens):
                if group.kind != "":
                    raise CheckError("%s ends inside %s" % (path, group.kind))
                return
            if tokens[index][0] == "}":
                if group.kind == "":
                    raise CheckError("%s: unmatched '}'" % where())
                take("}")
                return
            name = take()
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                raise CheckError("%s: %r is no attribute or group name" % (where(), name))
            separator = take()
            if separator == ":":
                words = []
                while tokens[index][0] != ";":
                    words.append(unquote(take()))
                take(";")
                group.attributes[name] = " ".join(words)
            elif separator == "(":
                arguments = []
                while tokens[index][0] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(unquote(token))
                take(")")
                if index < len(tokens) and tokens[index][0] == "{":
                    take("{")
                    child = Group(name, arguments)
                    group.groups.append(child)
                    statements(child)
                else:
                    if index < len(tokens) and tokens[index][0] == ";":
                        take(";")
                    group.attributes.setdefault(name, arguments)
            else:
                raise CheckError("%s: %r after %r" % (where(), separator, name))

    top = Group("", [])
    try:
        statements(top)
    except IndexError:
        raise CheckError("%s ends inside a statement" % path)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise CheckError("%s holds %d groups, not one library" % (path, len(top.groups)))
    return libraries[0]


def model_cell(path, cell_name="tld"):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.names == [cell_name]]
    if len(cells) != 1:
        raise CheckError("%s has no cell %s" % (path, cell_name))
    cell = cells[0]
    types = {group.names[0]: group for group in library.children("type")}
    pins = {}
    buses = []

    def add_pin(group, direction):
        name = group.names[0]
        timings = []
        for timing in group.children("timing"):
            timings.append({
                "related_pin": timing.attributes.get("related_pin", ""),
                "timing_type": timing.attributes.get("timing_type", "combinational"),
                "early": "sdf_cond" in timing.attributes,
            })
        pins[name] = {
            "direction": group.attributes.get("direction", direction),
            "clock": group.attributes.get("clock", "false") == "true",
            "timings": timings,
        }

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group, "")
        elif group.kind == "bus":
            bus_type = types.get(group.attributes.get("bus_type", ""))
            if bus_type is None:
                raise CheckError("%s: bus %s has no type" % (path, group.names[0]))
            buses.append((group.names[0], group.attributes.get("direction", ""),
                          int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
            for pin in group.children("pin"):
                add_pin(pin, group.attributes.get("direction", ""))
    return pins, buses


# Abstract and netlist

def lef_pins(path, macro="tld"):
    text = Path(path).read_text()
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (macro, macro), text, re.S | re.M)
    if not match:
        raise CheckError("%s has no macro %s" % (path, macro))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", match.group(1), re.S | re.M):
        if pin.group(1) != pin.group(3):
            raise CheckError("%s: pin %s ends as %s" % (path, pin.group(1), pin.group(3)))
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", pin.group(2))
        use = re.search(r"\bUSE\s+(\w+)\s*;", pin.group(2))
        if not direction:
            raise CheckError("%s: pin %s has no direction" % (path, pin.group(1)))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[pin.group(1)] = direction.group(1).lower()
    if not pins:
        raise CheckError("%s: macro %s has no signal pins" % (path, macro))
    return pins


def netlist_ports(path, module="tld"):
    text = Path(path).read_text()
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule\b" % module, text, re.S | re.M)
    if not match:
        raise CheckError("%s has no module %s" % (path, module))
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                   match.group(1), re.M):
        direction, high, low, names = declaration.groups()
        for name in (part.strip() for part in names.split(",")):
            if not re.fullmatch(r"\w+", name):
                raise CheckError("%s: unparsed port declaration %r" % (path, declaration.group()))
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports["%s[%d]" % (name, bit)] = direction
    if not ports:
        raise CheckError("%s: module %s has no ports" % (path, module))
    return ports


# Session results

def read_session(path):
    records = {"slack": {}, "clock": {}, "port": {}}
    count = None
    if not Path(path).is_file():
        raise CheckError("%s is missing: its timing session did not finish" % path)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 8:
            port, direction, check, clock = fields[1:5]
            records["slack"][(port, direction, check, clock)] = (
                float(fields[5]), float(fields[6]), int(fields[7]))
        elif fields[0] == "clock" and len(fields) == 3:
            records["clock"][fields[1]] = fields[2]
        elif fields[0] == "port" and len(fields) == 5:
            records["port"][fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] == "end" and len(fields) == 2 and count is None:
            count = int(fields[1])
        else:
            raise CheckError("%s line %d: unparsed line %r" % (path, number, line))
    if count is None or count != len(records["slack"]):
        raise CheckError("%s is cut short: its timing session did not finish" % path)
    return records


# Checks

def check_ports(corner, lef, netlist, pins, faults):
    checked = 0
    for name in sorted(set(lef) | set(netlist) | set(pins)):
        where = [label for label, ports in (("abstract", lef), ("netlist", netlist), ("model", pins))
                 if name in ports]
        if len(where) < 3:
            faults.append("%s: port %s is only in the %s" % (corner, name, " and ".join(where)))
            continue
        directions = {lef[name], netlist[name], pins[name]["direction"]}
        if len(directions) > 1:
            faults.append("%s: port %s is %s" % (corner, name, " and ".join(sorted(directions))))
            continue
        checked += 1
    return checked


def check_arcs(corner, block, pins, faults):
    sources = block["clock"]
    for clock, source in sorted(sources.items()):
        if source not in pins or not pins[source]["clock"]:
            faults.append("%s: clock port %s of %s is no clock pin in the model" % (corner, source, clock))
    wanted = {
        ("input", "setup"): ("setup_rising", "setup_falling"),
        ("input", "hold"): ("hold_rising", "hold_falling"),
        ("output", "setup"): ("rising_edge", "falling_edge"),
        ("output", "hold"): ("rising_edge", "falling_edge"),
    }
    timed = set()
    for (port, direction, check, clock) in sorted(block["slack"]):
        if clock not in sources:
            faults.append("%s: %s is timed by %s, which has no clock port" % (corner, port, clock))
            continue
        kinds = wanted[(direction, check)]
        pin = pins.get(port)
        arcs = [] if pin is None else [
            timing for timing in pin["timings"]
            if timing["related_pin"] == sources[clock] and timing["timing_type"] in kinds]
        if not arcs:
            arc = "%s arc to" % check if direction == "input" else "clock-to-output arc from"
            faults.append("%s: %s %s has no %s %s in the model" % (corner, direction, port, arc, clock))
        else:
            timed.add(port)
    return timed


def check_agreement(corner, block, model, faults):
    differences = {}
    rows = []
    for key in sorted(set(block["slack"]) | set(model["slack"])):
        port, direction, check, clock = key
        label = "%s: %s %s %s %s" % (corner, direction, port, check, clock)
        if key not in model["slack"]:
            faults.append("%s: timed in the block (%.1f ps) but not by the model"
                          % (label, block["slack"][key][0]))
            continue
        if key not in block["slack"]:
            faults.append("%s: timed by the model (%.1f ps) but not in the block"
                          % (label, model["slack"][key][0]))
            continue
        slack, spread, endpoints = block["slack"][key]
        difference = model["slack"][key][0] - slack
        # The model folds the endpoints of an input into one check for each
        # data edge, so it can be pessimistic by as much as their required
        # times lie apart.
        low = -(INTERPOLATION_PS + spread)
        high = INTERPOLATION_PS
        differences.setdefault((direction, check), []).append(difference)
        rows.append((key, slack, model["slack"][key][0], difference, spread, endpoints))
        if difference > high:
            faults.append("%s: model %.1f ps, block %.1f ps: %+.1f ps optimistic, over %.1f ps"
                          % (label, model["slack"][key][0], slack, difference, high))
        elif difference < low:
            apart = "" if direction == "output" else " (%d endpoints %.1f ps apart)" % (endpoints, spread)
            faults.append("%s: model %.1f ps, block %.1f ps: %+.1f ps pessimistic, over %.1f ps%s"
                          % (label, model["slack"][key][0], slack, difference, -low, apart))
    return differences, rows


def describe(corner, what, row):
    (port, direction, check, clock), slack, model_slack, difference, spread, endpoints = row
    return ("%s: %s: %s %s %s %s, block %.1f ps, model %.1f ps, difference %+.1f ps (allowed %+.1f to %+.1f)"
            % (corner, what, direction, port, check, clock, slack, model_slack, difference,
               -(INTERPOLATION_PS + spread), INTERPOLATION_PS))


def show_paths(corner, block, rows, faults):
    ports = block["port"]
    clocked = [row for row in rows if row[0][3] == "cfg_clk" and row[0][0].startswith("s_axil_")]
    if not clocked:
        faults.append("%s: no AXI4-Lite port on cfg_clk was compared" % corner)
    for direction in ("input", "output"):
        chosen = [row for row in clocked if row[0][1] == direction]
        if chosen:
            print(describe(corner, "cfg_clk path", max(chosen, key=lambda row: abs(row[3]))))
        buffered = [row for row in rows if row[0][1] == direction and ports.get(row[0][0], ("", "-"))[1] != "-"]
        if not buffered:
            faults.append("%s: no %s through a port buffer was compared" % (corner, direction))
            continue
        row = max(buffered, key=lambda row: abs(row[3]))
        _, buffer, master = ports[row[0][0]]
        print(describe(corner, "through port buffer %s (%s)" % (buffer, master), row))


def summary(corner, differences):
    for (direction, check), values in sorted(differences.items()):
        values = sorted(values)
        print("%s: %s %s, model minus block over %d: min %+.2f, median %+.2f, max %+.2f ps"
              % (corner, direction, check, len(values), values[0], statistics.median(values), values[-1]))


def write_wrapper(arguments):
    pins, buses = model_cell(arguments.lib)
    declared = []
    bus_bits = set()
    for name, direction, bit_from, bit_to in buses:
        declared.append((name, direction, "[%d:%d] " % (bit_from, bit_to)))
        step = 1 if bit_to >= bit_from else -1
        bus_bits.update("%s[%d]" % (name, bit) for bit in range(bit_from, bit_to + step, step))
    for name, pin in pins.items():
        if name not in bus_bits:
            if not re.fullmatch(r"\w+", name):
                raise CheckError("%s: pin %s is in no bus" % (arguments.lib, name))
            declared.append((name, pin["direction"], ""))
    lines = ["module tld_wrapper (%s);" % ", ".join(name for name, _, _ in declared)]
    for name, direction, width in declared:
        if direction not in ("input", "output"):
            raise CheckError("%s: pin %s has direction %r" % (arguments.lib, name, direction))
        lines.append("  %s %s%s;" % (direction, width, name))
    lines.append("  tld u_tld (%s);" % ", ".join(".%s(%s)" % (name, name) for name, _, _ in declared))
    lines.append("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


def run_checks(arguments):
    faults = []
    lef = lef_pins(arguments.lef)
    netlist = netlist_ports(arguments.netlist)
    compared = 0
    for corner in arguments.corners:
        work = Path(arguments.work) / corner
        pins, _ = model_cell(arguments.lib.format(corner=corner))
        block = read_session(work / "block.txt")
        model = read_session(work / "model.txt")
        ports = check_ports(corner, lef, netlist, pins, faults)
        timed = check_arcs(corner, block, pins, faults)
        untimed = sorted(set(lef) - timed - set(block["clock"].values()))
        print("%s: %d ports in abstract, netlist and model; %d with arcs as the block times them; "
              "%d clock ports; %d without timing in the block (%s)"
              % (corner, ports, len(timed), len(block["clock"]), len(untimed), compact(untimed)))
        differences, rows = check_agreement(corner, block, model, faults)
        summary(corner, differences)
        show_paths(corner, block, rows, faults)
        compared += len(rows)
    for fault in faults:
        print("FAIL: %s" % fault)
    if faults:
        return 1
    print("PASS: timing models %s: every port with its arcs, %d port slacks agree with the block "
          "(model at most %.1f ps optimistic, pessimistic by at most %.1f ps plus the spread of a port's endpoints)"
          % (" ".join(arguments.corners), compared, INTERPOLATION_PS, INTERPOLATION_PS))
    return 0


def compact(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        buses.setdefault(base, []).append(int(match.group(2)) if match else None)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(base)
        else:
            parts.append("%s[%s]" % (base, ",".join(str(bit) for bit in sorted(bits))))
    return " ".join(parts) if parts else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the one-cell wrapper of a model")
    wrapper.add_argument("lib")
    wrapper.add_argument("out")
    check = commands.add_parser("check", help="check the models against the block sessions")
    check.add_argument("--lef", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--lib", required=True, help="model path with {corner}")
    check.add_argument("--work", required=True, help="folder with CORNER/block.txt and CORNER/model.txt")
    check.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            return write_wrapper(arguments)
        return run_checks(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
