#!/usr/bin/env python3
"""Holds the spare cells of a tld layout to the committed group list and reports their reach."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

PHYSICAL_ONLY = ("TAPCELL*", "FILLER*", "DECAP*")
PASS_THROUGH = ("BUF*", "INV*", "CKINV*", "HB*")
CLOCK_GATES = ("ICG*",)
MOST_LINES_PER_RULE = 12


class ParseError(Exception):
    pass


class Failures:
    def __init__(self):
        self.lines = []
        self.counts = {}

    def add(self, rule, message):
        self.counts[rule] = self.counts.get(rule, 0) + 1
        if self.counts[rule] <= MOST_LINES_PER_RULE:
            self.lines.append(f"{rule} {message}")
        elif self.counts[rule] == MOST_LINES_PER_RULE + 1:
            self.lines.append(f"{rule} ... (further lines of this rule left out, total below)")

    def __bool__(self):
        return bool(self.counts)


# Tcl settings

def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while index < len(text):
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise ParseError(f"unbalanced braces in {text[:60]!r}")
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def tcl_set(path, name):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^\s*set\s+" + re.escape(name) + r"\s+\{", text, flags=re.M)
    if not found:
        raise ParseError(f"{path} sets no {name} as a braced list")
    start = found.end() - 1
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ParseError(f"{path}: the list {name} is not closed")


def read_blockages(settings_path):
    """Named boxes of placement_blockages, in um from the core's lower left corner."""
    boxes = []
    for entry in tcl_words(tcl_set(settings_path, "placement_blockages")):
        words = tcl_words(entry)
        if len(words) != 2 or len(tcl_words(words[1])) != 4:
            raise ParseError(f"{settings_path}: placement_blockages entry {entry!r} is no name and box")
        x0, y0, x1, y1 = (float(value) for value in tcl_words(words[1]))
        if not (x0 < x1 and y0 < y1):
            raise ParseError(f"{settings_path}: placement_blockages box {words[0]} is empty")
        boxes.append((words[0], x0, y0, x1, y1))
    if not boxes:
        raise ParseError(f"{settings_path} sets placement_blockages to no box")
    return boxes


def read_plan(settings_path, groups_path):
    cells = tcl_words(tcl_set(settings_path, "spare_cells"))
    compositions = tcl_words(tcl_set(settings_path, "spare_compositions"))
    lvt_kinds = set(tcl_words(tcl_set(settings_path, "spare_lvt_kinds")))
    if len(cells) % 2 or len(compositions) % 2:
        raise ParseError(f"{settings_path}: spare_cells or spare_compositions is no list of pairs")
    cells = dict(zip(cells[::2], cells[1::2]))
    compositions = {name: tcl_words(kinds) for name, kinds in zip(compositions[::2], compositions[1::2])}
    for name, kinds in compositions.items():
        for kind in kinds:
            if kind not in cells:
                raise ParseError(f"composition {name} names kind {kind}, which spare_cells lacks")

    # Master by the flow's rule: LVT kinds in every other group
    groups = []
    expected = {}
    for index, entry in enumerate(tcl_words(tcl_set(groups_path, "spare_groups"))):
        words = tcl_words(entry)
        if len(words) != 4 or not re.fullmatch(r"g\d{3}", words[0]):
            raise ParseError(f"{groups_path}: group {entry!r} is not {{gNNN composition anchor-kind anchor}}")
        name, composition, anchor_kind, anchor = words
        if composition not in compositions:
            raise ParseError(f"{groups_path}: group {name} has composition {composition}, which is not defined")
        groups.append({"name": name, "composition": composition, "anchor_kind": anchor_kind, "anchor": anchor})
        for kind in compositions[composition]:
            master = cells[kind]
            if kind in lvt_kinds and index % 2 == 1:
                master = re.sub(r"_R$", "_L", master)
            instance = f"spare_{name}_{kind}"
            if instance in expected:
                raise ParseError(f"{groups_path}: {instance} is planned twice")
            expected[instance] = (name, kind, master)
    if not groups:
        raise ParseError(f"{groups_path} lists no spare groups")
    return groups, compositions, expected


# LEF

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        in_properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        in_properties = False
                elif words[0] == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                    macros[macro] = {"class": "", "size": None, "pins": {}}
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    if macro and pin is None:
                        macros[macro]["size"] = size
                    elif site:
                        sites[site] = size
                elif words[0] == "CLASS" and macro and pin is None:
                    macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and macro and pin:
                    macros[macro]["pins"][pin]["direction"] = words[1].upper()
                elif words[0] == "USE" and macro and pin:
                    macros[macro]["pins"][pin]["use"] = words[1].upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise ParseError(f"LEF macro {name} has no SIZE")
    return macros, sites


# DEF

def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def def_section(text, keyword, path):
    found = re.search(r"^\s*" + keyword + r"\s+(\d+)\s*;", text, flags=re.M)
    if not found:
        raise ParseError(f"{path} has no {keyword} section")
    end = re.compile(r"^\s*END\s+" + keyword + r"\b", flags=re.M).search(text, found.end())
    if not end:
        raise ParseError(f"{path}: the {keyword} section has no END")
    statements = [statement.strip() for statement in text[found.end():end.start()].split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(found.group(1)):
        raise ParseError(f"{path}: {keyword} declares {found.group(1)} entries, {len(statements)} read")
    return statements


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    head = text[:text.find("COMPONENTS")]
    found = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, flags=re.M)
    if not found:
        raise ParseError(f"{path} has no UNITS DISTANCE MICRONS")
    dbu = int(found.group(1))
    found = re.search(r"^\s*DIEAREA\s+(.*?);", head, flags=re.M)
    if not found:
        raise ParseError(f"{path} has no DIEAREA")
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
    if len(points) < 2:
        raise ParseError(f"{path}: DIEAREA has {len(points)} points")
    die = (min(x for x, _ in points), min(y for _, y in points),
           max(x for x, _ in points), max(y for _, y in points))
    rows = []
    for line in re.findall(r"^\s*ROW\s+.*$", head, flags=re.M):
        found = re.match(r"\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"\s+STEP\s+(\d+)\s+(\d+)\s*;", line)
        if not found:
            raise ParseError(f"{path}: unparsed row {line.strip()}")
        rows.append({"site": found.group(2), "x": int(found.group(3)), "y": int(found.group(4)),
                     "count_x": int(found.group(6)), "count_y": int(found.group(7)),
                     "step_x": int(found.group(8)), "step_y": int(found.group(9))})
    if not rows:
        raise ParseError(f"{path} has no rows")

    components = {}
    for statement in def_section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"{path}: unparsed component {statement[:80]}")
        name = def_name(words[1])
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[name] = {"master": words[2], "place": place}

    nets = {}
    for statement in def_section(text, "NETS", path):
        connections = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0].split()
        if len(connections) < 2 or connections[0] != "-":
            raise ParseError(f"{path}: unparsed net {statement[:80]}")
        name = def_name(connections[1])
        pins = []
        words = connections[2:]
        if len(words) % 4:
            raise ParseError(f"{path}: unparsed connections of net {name}")
        for index in range(0, len(words), 4):
            opening, instance, pin, closing = words[index:index + 4]
            if opening != "(" or closing != ")" or instance in ("*", "MUSTJOIN"):
                raise ParseError(f"{path}: unparsed connection of net {name}: {' '.join(words[index:index + 4])}")
            pins.append((def_name(instance), def_name(pin)) if instance != "PIN" else (None, def_name(pin)))
        if name in nets:
            raise ParseError(f"{path}: net {name} appears twice")
        nets[name] = pins
    return {"dbu": dbu, "die": die, "rows": rows, "components": components, "nets": nets}


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    leftover = VERILOG_TOKEN.sub(" ", text).strip()
    if leftover:
        raise ParseError(f"{path}: unparsed text {leftover[:40]!r}")
    tokens = [token[1:] if token.startswith("\\") else token for token in VERILOG_TOKEN.findall(text)]
    if tokens.count("module") != 1:
        raise ParseError(f"{path} holds {tokens.count('module')} modules, not one flat module")

    instances = {}
    ports = {}
    aliases = []
    position = tokens.index(";", tokens.index("module")) + 1

    def net_at(start):
        name = tokens[start]
        if start + 3 < len(tokens) and tokens[start + 1] == "[" and tokens[start + 3] == "]":
            return f"{name}[{tokens[start + 2]}]", start + 4
        return name, start + 1

    while position < len(tokens) and tokens[position] != "endmodule":
        word = tokens[position]
        end = tokens.index(";", position)
        if word in ("input", "output", "inout"):
            names = [token for token in tokens[position + 1:end] if token not in (",",)]
            low = high = None
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                names = names[5:]
            for name in names:
                if low is None:
                    ports[name] = word.upper()
                else:
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{bit}]"] = word.upper()
        elif word == "wire":
            pass
        elif word == "assign":
            left, after = net_at(position + 1)
            if tokens[after] != "=":
                raise ParseError(f"{path}: unparsed assign {' '.join(tokens[position:end])}")
            right, after = net_at(after + 1)
            if after != end:
                raise ParseError(f"{path}: unparsed assign {' '.join(tokens[position:end])}")
            aliases.append((left, right))
        else:
            master, name = word, tokens[position + 1]
            if tokens[position + 2] != "(" or tokens[end - 1] != ")":
                raise ParseError(f"{path}: unparsed statement {' '.join(tokens[position:end])[:80]}")
            pins = {}
            index = position + 3
            while index < end - 1:
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    raise ParseError(f"{path}: unparsed connection in {name}")
                pin = tokens[index + 1]
                if tokens[index + 3] == ")":
                    index += 4
                    continue
                if tokens[index + 3] == "{":
                    # Bus pin: the first net of the concatenation is the highest bit
                    bits = []
                    after = index + 4
                    while tokens[after] != "}":
                        if tokens[after] == ",":
                            after += 1
                            continue
                        if "'" in tokens[after]:
                            raise ParseError(f"{path}: {name}/{pin} holds constant {tokens[after]}")
                        net, after = net_at(after)
                        bits.append(net)
                    for place, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - place}]"] = net
                    after += 1
                else:
                    if "'" in tokens[index + 3]:
                        raise ParseError(f"{path}: {name}/{pin} is tied to {tokens[index + 3]}, not a net")
                    net, after = net_at(index + 3)
                    pins[pin] = net
                if tokens[after] != ")":
                    raise ParseError(f"{path}: unparsed connection {name}/{pin}")
                index = after + 1
            if name in instances:
                raise ParseError(f"{path}: instance {name} appears twice")
            instances[name] = {"master": master, "pins": pins}
        position = end + 1

    # Nets joined by assign statements take one name
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = root(left), root(right)
        if a != b:
            if b in ports:
                a, b = b, a
            parent[b] = a
    nets = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            net = root(net)
            instance["pins"][pin] = net
            nets.setdefault(net, []).append((name, pin))
    for port in ports:
        nets.setdefault(root(port), []).append((None, port))
    return {"instances": instances, "nets": nets, "ports": ports}


# Connectivity rules

def def_model(layout):
    instances = {name: {"master": component["master"], "pins": {}}
                 for name, component in layout["components"].items()}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance is not None and instance in instances:
                instances[instance]["pins"][pin] = net
    return {"instances": instances, "nets": layout["nets"]}


def pin_direction(macros, master, pin):
    return macros.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction", "")


def trace_clock(model, macros, net, clock_port):
    """Path from a flop clock net back to the clock port; None when it reaches the port."""
    seen = set()
    while True:
        if net in seen:
            return f"a loop at net {net}"
        seen.add(net)
        pins = model["nets"].get(net, [])
        if any(instance is not None and instance not in model["instances"] for instance, _ in pins):
            return f"net {net} reaches an instance that the layout lacks"
        if (None, clock_port) in pins:
            return None
        drivers = [(instance, pin) for instance, pin in pins
                   if instance is not None
                   and pin_direction(macros, model["instances"][instance]["master"], pin) == "OUTPUT"]
        ports = [pin for instance, pin in pins if instance is None]
        if ports:
            return f"net {net} comes from port {ports[0]}, not {clock_port}"
        if len(drivers) != 1:
            return f"net {net} has {len(drivers)} drivers"
        instance, _ = drivers[0]
        master = model["instances"][instance]["master"]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in CLOCK_GATES):
            return f"net {net} comes from clock gate {instance} ({master})"
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in PASS_THROUGH):
            return f"net {net} comes from {instance} ({master}), which is no buffer or inverter"
        inputs = [pin for pin, info in macros[master]["pins"].items()
                  if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        if len(inputs) != 1 or inputs[0] not in model["instances"][instance]["pins"]:
            return f"{instance} ({master}) has no single connected input"
        net = model["instances"][instance]["pins"][inputs[0]]


def check_connections(model, source, macros, expected, clock_port, failures, taken=frozenset()):
    present = {name: info for name, info in expected.items() if name in model["instances"]}
    tie_nets = {}
    for name, (group, kind, _) in present.items():
        if kind == "tielo":
            net = model["instances"][name]["pins"].get("L")
            if net is None:
                failures.add("untied", f"input of group {group}: its TIELO {name} drives no net ({source})")
            else:
                tie_nets[group] = net

    # Tie nets
    for group, net in sorted(tie_nets.items()):
        if net != f"spare_{group}_low":
            failures.add("untied", f"input of group {group}: its TIELO drives {net}, not spare_{group}_low ({source})")
        for instance, pin in model["nets"].get(net, []):
            if instance is None:
                failures.add("tie-net", f"{net} reaches port {pin} ({source})")
                continue
            if (instance, pin) == (f"spare_{group}_tielo", "L") or instance in taken:
                continue
            info = expected.get(instance)
            master = model["instances"][instance]["master"]
            if info is None or info[0] != group or pin_direction(macros, master, pin) != "INPUT" \
                    or (info[1] == "flop" and pin == "CLK"):
                failures.add("tie-net", f"{net} reaches {instance}/{pin} ({master}), not only group {group}'s "
                             f"spare inputs ({source})")

    # Spare pins
    for name, (group, kind, _) in sorted(present.items()):
        if name in taken:
            continue
        instance = model["instances"][name]
        master = instance["master"]
        if master not in macros:
            failures.add("master", f"{name} is {master}, which no LEF defines ({source})")
            continue
        for pin, info in sorted(macros[master]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = instance["pins"].get(pin)
            if info["direction"] == "INPUT":
                if kind == "flop" and pin == "CLK":
                    if net is None:
                        failures.add("clock", f"{name}/CLK is unconnected ({source})")
                        continue
                    problem = trace_clock(model, macros, net, clock_port)
                    if problem is not None:
                        rule = "gated" if "clock gate" in problem else "clock"
                        failures.add(rule, f"clock {name}/CLK on {net}: {problem} ({source})")
                elif net is None:
                    failures.add("untied", f"input {name}/{pin} is unconnected ({source})")
                elif net != tie_nets.get(group):
                    failures.add("untied", f"input {name}/{pin} is on {net}, not its group's tie net "
                                 f"spare_{group}_low ({source})")
            elif info["direction"] == "OUTPUT":
                if kind == "tielo" and pin == "L" or net is None:
                    continue
                others = [entry for entry in model["nets"].get(net, []) if entry != (name, pin)]
                if others:
                    instance_name, other_pin = others[0]
                    where = f"port {other_pin}" if instance_name is None else f"{instance_name}/{other_pin}"
                    failures.add("driving", f"output {name}/{pin} drives {net}, which reaches {where} "
                                 f"and {len(others) - 1} more ({source})")
            else:
                failures.add("master", f"{name}/{pin} of {master} has direction {info['direction']!r}, "
                             f"which the check does not handle ({source})")


# Change record

RECORD_FIELDS = {"taken": 5, "pin": 4, "register": 5, "tapped": 4, "new": 2, "tie": 4}


def read_change(path):
    change = {"taken": {}, "pins": {}, "registers": [], "tapped": {}, "new": {}, "tie": {}}
    lines = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            lines += 1
            if words[0] not in RECORD_FIELDS or len(words) != RECORD_FIELDS[words[0]]:
                raise ParseError(f"{path} line {number}: unparsed record line {line.strip()[:80]!r}")
            keyword, words = words[0], [def_name(word) for word in words[1:]]
            if keyword in ("tapped", "tie"):
                if not (words[1].isdigit() and words[2].isdigit()):
                    raise ParseError(f"{path} line {number}: pin counts {words[1]} {words[2]} are not numbers")
                words[1:] = [int(words[1]), int(words[2])]
            if keyword == "pin":
                pins = change["pins"].setdefault(words[0], {})
                if words[1] in pins:
                    raise ParseError(f"{path} line {number}: {words[0]}/{words[1]} is recorded twice")
                pins[words[1]] = (words[2], number)
            elif keyword == "register":
                change["registers"].append((*words, number))
            else:
                table = change[keyword]
                if words[0] in table:
                    raise ParseError(f"{path} line {number}: {keyword} {words[0]} is recorded twice")
                table[words[0]] = (*words[1:], number)
    if lines == 0:
        raise ParseError(f"{path} holds no record lines")
    return change


def signal_pins(macros, master):
    return [pin for pin, info in sorted(macros.get(master, {"pins": {}})["pins"].items())
            if info["use"] not in ("POWER", "GROUND")]


def check_record(change, expected, macros, reference, layout, model, netlist, failures):
    # Taken spares against the group list
    for name, (group, kind, master, line) in sorted(change["taken"].items()):
        planned = expected.get(name)
        if planned is None:
            failures.add("record", f"line {line}: {name} is taken but is no spare of the group list")
            continue
        if planned[:2] != (group, kind):
            failures.add("record", f"line {line}: {name} is taken as {kind} of group {group}, "
                         f"the group list has it as {planned[1]} of group {planned[0]}")
        elif planned[2] != master:
            failures.add("record", f"line {line}: {name} is taken as {master}, the group list has {planned[2]}")
        recorded = change["pins"].get(name, {})
        pins = signal_pins(macros, planned[2])
        for pin in pins:
            if pin not in recorded:
                failures.add("record", f"{name}/{pin} has no pin line (taken on line {line})")
        for pin, (_, pin_line) in sorted(recorded.items()):
            if pin not in pins:
                failures.add("record", f"line {pin_line}: {planned[2]} has no signal pin {pin}")
    for name, pins in sorted(change["pins"].items()):
        if name not in change["taken"]:
            failures.add("record", f"line {min(line for _, line in pins.values())}: pin lines for {name}, "
                         "which is not taken")

    # Every net a taken pin lands on is tapped, new or its group's tie net
    for name, pins in sorted(change["pins"].items()):
        group = expected.get(name, ("",))[0]
        for pin, (net, line) in sorted(pins.items()):
            if net not in change["tapped"] and net not in change["new"] and net != f"spare_{group}_low":
                failures.add("record", f"line {line}: {name}/{pin} is on {net}, which has no tapped or new line")

    # Pin counts against the layouts
    tie_nets = sorted({f"spare_{group}_low" for group, _, _ in expected.values()})
    for net in tie_nets:
        before, after = len(reference["nets"].get(net, [])), len(layout["nets"].get(net, []))
        if net in change["tie"]:
            recorded_before, recorded_after, line = change["tie"][net]
            if (recorded_before, recorded_after) != (before, after):
                failures.add("record", f"line {line}: tie {net} {recorded_before} {recorded_after}, but it has "
                             f"{before} pins in the reference and {after} in the checked DEF")
        elif before != after:
            failures.add("record", f"{net} has {before} pins in the reference and {after} in the checked DEF, "
                         "and no tie line")
    for net, (_, _, line) in sorted(change["tie"].items()):
        if net not in tie_nets:
            failures.add("record", f"line {line}: tie {net} is no group's tie net")
    for net, (_, after, line) in sorted(change["tapped"].items()):
        if net not in layout["nets"]:
            failures.add("record", f"line {line}: tapped net {net} is not in the checked DEF")
        elif len(layout["nets"][net]) != after:
            failures.add("record", f"line {line}: tapped {net} has {len(layout['nets'][net])} pins in the "
                         f"checked DEF, not {after}")
    for net, (line,) in sorted(change["new"].items()):
        if net not in layout["nets"]:
            failures.add("record", f"line {line}: new net {net} is not in the checked DEF")

    # Register pins
    for instance, pin, old, new, line in change["registers"]:
        if old == new:
            failures.add("record", f"line {line}: {instance}/{pin} keeps net {old}")
        for source, data in (("DEF", model), ("netlist", netlist)):
            if data is None:
                continue
            if instance not in data["instances"]:
                failures.add("record", f"line {line}: register {instance} is not in the checked {source}")
                continue
            net = data["instances"][instance]["pins"].get(pin)
            if net != new:
                failures.add("record", f"line {line}: {instance}/{pin} is on {net or 'no net'} in the checked "
                             f"{source}, the record says {new}")


def check_taken(model, source, change, expected, macros, failures):
    for name in sorted(change["taken"]):
        if name not in expected or name not in model["instances"]:
            continue
        recorded = change["pins"].get(name, {})
        actual = model["instances"][name]["pins"]
        for pin in signal_pins(macros, model["instances"][name]["master"]):
            if pin not in recorded:
                continue
            net, line = recorded[pin]
            if actual.get(pin) != net:
                failures.add("taken", f"{name}/{pin} is on {actual.get(pin) or 'no net'}, the record says {net} "
                             f"(line {line}, {source})")


# Placement

def master_parts(master):
    found = re.match(r"(.*?)(x[0-9p]+[A-Za-z]*)_ASAP7_75t_(\w+)$", master)
    return found.groups() if found else (master, "", "")


def wrong_master(name, master, planned):
    function, drive, threshold = master_parts(master)
    planned_function, planned_drive, planned_threshold = master_parts(planned)
    if function != planned_function:
        return f"retyped {name} is {master}, not {planned}"
    if drive != planned_drive:
        return f"resized {name} is {master}, not {planned}"
    if threshold != planned_threshold:
        return f"retyped {name} is {master}, not {planned} (threshold)"
    return f"retyped {name} is {master}, not {planned}"


def check_against_plan(layout, source, expected, failures):
    components = layout["components"]
    for name, (group, kind, master) in sorted(expected.items()):
        if name not in components:
            failures.add("missing", f"{name} of group {group} ({source})")
        elif components[name]["master"] != master:
            message = wrong_master(name, components[name]["master"], master)
            rule, message = message.split(" ", 1)
            failures.add(rule, f"{message} ({source} against the group list)")
    for name in sorted(components):
        if name.startswith("spare_") and name not in expected:
            failures.add("extra", f"instance {name} ({components[name]['master']}) is in no planned group ({source})")


def check_against_reference(reference, layout, expected, failures):
    for name in sorted(expected):
        before = reference["components"].get(name)
        after = layout["components"].get(name)
        if before is None:
            continue
        if after is None:
            failures.add("removed", f"{name} (in the reference, not in the checked layout)")
            continue
        if after["master"] != before["master"]:
            rule, message = wrong_master(name, after["master"], before["master"]).split(" ", 1)
            failures.add(rule, f"{message} (against the reference)")
        if before["place"] is None or after["place"] is None:
            failures.add("moved", f"{name} is unplaced")
            continue
        if before["place"][1:] != after["place"][1:]:
            failures.add("moved", "{} from ({}, {}) {} to ({}, {}) {}".format(
                name, *before["place"][1:], *after["place"][1:]))
        for label, place in (("reference", before["place"]), ("checked layout", after["place"])):
            if place[0] != "FIXED":
                failures.add("unfixed", f"{name} is {place[0]} in the {label}, not FIXED")


def cell_box(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    _, x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu, y / dbu, width, height


def pair_channels(layout, macros, halo):
    pairs = {}
    for name, component in layout["components"].items():
        if component["master"] != "fakeram_256x64" or component["place"] is None:
            continue
        found = re.match(r"(.*)\.u_(high|low)\.u_macro$", name)
        if found:
            pairs.setdefault(found.group(1), []).append(cell_box(component, macros, layout["dbu"]))
    channels = []
    for pair, boxes in sorted(pairs.items()):
        if len(boxes) != 2:
            continue
        west, east = sorted(boxes)
        channels.append((pair, west[0] + west[2] + halo, east[0] - halo, west[1], west[1] + west[3]))
    return channels


def region_of(x, y, channels):
    for pair, x0, x1, y0, y1 in channels:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"channel {pair}"
    return "rows"


def place_of(x, y, channels, bands, west_edge):
    # Where a group stands in the floorplan: a pair channel, the strip west
    # of the macros, or a band between the macro rows.
    if region_of(x, y, channels) != "rows":
        return "pair channels"
    if x < west_edge:
        return "west strip"
    for label, y0, y1 in bands:
        if y0 <= y < y1:
            return label
    return "beside the macro rows"


def macro_bands(layout, macros):
    rows = {}
    for component in layout["components"].values():
        if component["master"] not in ("fakeram_256x64", "fakeram7_256x34") or component["place"] is None:
            continue
        x, y, width, height = cell_box(component, macros, layout["dbu"])
        rows.setdefault((component["master"], round(y, 3)), []).append((x, y, y + height))
    if len(rows) != 3:
        print(f"spare_cells: FAIL parse: {len(rows)} macro rows, not three")
        sys.exit(1)
    shadow, lower, upper = sorted(((key[1], max(top for _, _, top in boxes)) for key, boxes in rows.items()))
    west_edge = min(x for boxes in rows.values() for x, _, _ in boxes)
    bands = (("above the shadow row", shadow[1], lower[0]), ("between the buffer rows", lower[1], upper[0]),
             ("north strip", upper[1], math.inf))
    return bands, west_edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF written when the spares were legalized")
    parser.add_argument("--def", dest="layout", required=True, help="DEF to check")
    parser.add_argument("--netlist", help="Verilog of the checked DEF; without it only the DEF's nets are read")
    parser.add_argument("--settings", required=True, help="settings with spare_cells and spare_compositions")
    parser.add_argument("--groups", required=True, help="committed group list")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--margin", type=float, default=2.16, help="core margin inside the die, um")
    parser.add_argument("--macro-halo", type=float, default=1.08, help="um, for the pair channels")
    parser.add_argument("--reach-limit", type=float, default=16.0, help="um along the routing grid")
    parser.add_argument("--change", help="record of a metal-only change that takes spares")
    parser.add_argument("--later-blockages", help="settings whose placement_blockages a later stage makes: the "
                        "checked layout is from before it, so a cell whose box overlaps one is listed and left "
                        "out of the reach, since that stage's legalisation moves it")
    args = parser.parse_args()

    failures = Failures()

    def stop(message):
        print(f"spare_cells: FAIL {message}")
        sys.exit(1)

    for path in (args.reference, args.layout, args.netlist, args.settings, args.groups, args.change,
                 args.later_blockages):
        if path is not None and not os.path.isfile(path):
            stop(f"no file {path}")
    lef_paths = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lef_paths:
        stop(f"no LEF in {args.lef_dir}")

    try:
        groups, compositions, expected = read_plan(args.settings, args.groups)
        macros, sites = read_lef(lef_paths)
        reference = read_def(args.reference)
        layout = read_def(args.layout)
        netlist = read_verilog(args.netlist) if args.netlist else None
        change = read_change(args.change) if args.change else None
        later_blockages = read_blockages(args.later_blockages) if args.later_blockages else []
    except (ParseError, ValueError, IndexError) as error:
        stop(f"parse: {error}")
    for source, data in (("reference", reference), ("checked", layout)):
        unknown = sorted({component["master"] for component in data["components"].values()} - set(macros))
        if unknown:
            stop(f"parse: the {source} DEF uses {len(unknown)} masters that no LEF defines, such as {unknown[0]}")
    if layout["dbu"] != reference["dbu"]:
        stop(f"the reference has {reference['dbu']} units per um, the checked DEF {layout['dbu']}")
    print(f"read {args.reference} (reference), {args.layout}"
          + (f", {args.netlist}" if netlist else ", no netlist (connectivity from the DEF alone)"))
    if change:
        print(f"change record {args.change}: spares taken {len(change['taken'])}, "
              f"register pins moved {len(change['registers'])}, nets tapped {len(change['tapped'])}, "
              f"new nets {len(change['new'])}, tie nets cut {len(change['tie'])}")
    if not any(name.startswith("spare_") for name in layout["components"]):
        stop(f"no spare cell in {args.layout}")

    # Counts by kind and group
    check_against_plan(reference, "reference", expected, failures)
    check_against_plan(layout, "checked", expected, failures)
    if netlist:
        for name, (_, _, master) in sorted(expected.items()):
            instance = netlist["instances"].get(name)
            if instance is None:
                failures.add("missing", f"{name} (netlist)")
            elif instance["master"] != master:
                rule, message = wrong_master(name, instance["master"], master).split(" ", 1)
                failures.add(rule, f"{message} (netlist against the group list)")
        for name in sorted(netlist["instances"]):
            if name.startswith("spare_") and name not in expected:
                failures.add("extra", f"instance {name} is in no planned group (netlist)")
    kinds = []
    for composition in compositions.values():
        kinds += [kind for kind in composition if kind not in kinds]
    print()
    print(f"{'kind':8s} {'planned':>8s} {'reference':>10s} {'checked':>8s}" + (f" {'netlist':>8s}" if netlist else ""))
    for kind in kinds:
        planned = [name for name, info in expected.items() if info[1] == kind]
        row = [len(planned), sum(name in reference["components"] for name in planned),
               sum(name in layout["components"] for name in planned)]
        if netlist:
            row.append(sum(name in netlist["instances"] for name in planned))
        print(f"{kind:8s} {row[0]:8d} {row[1]:10d} {row[2]:8d}" + (f" {row[3]:8d}" if netlist else ""))
    total = [len(expected), sum(name in reference["components"] for name in expected),
             sum(name in layout["components"] for name in expected)]
    print(f"{'total':8s} {total[0]:8d} {total[1]:10d} {total[2]:8d}"
          + (f" {sum(name in netlist['instances'] for name in expected):8d}" if netlist else ""))
    by_composition = {}
    short_groups = []
    for group in groups:
        by_composition[group["composition"]] = by_composition.get(group["composition"], 0) + 1
        names = [name for name, info in expected.items() if info[0] == group["name"]]
        held = sum(name in layout["components"] for name in names)
        if held != len(names):
            short_groups.append(f"{group['name']} {held}/{len(names)}")
    print(f"groups: {len(groups)} ("
          + ", ".join(f"{count} {name}" for name, count in sorted(by_composition.items())) + "), "
          + ("each complete in the checked DEF" if not short_groups else "short: " + ", ".join(short_groups)))

    # Placement against the legalization point
    check_against_reference(reference, layout, expected, failures)

    # Taken spares as recorded
    taken = frozenset(change["taken"]) if change else frozenset()
    if change:
        check_record(change, expected, macros, reference, layout, def_model(layout), netlist, failures)
        check_taken(def_model(layout), "DEF", change, expected, macros, failures)
        if netlist:
            check_taken(netlist, "netlist", change, expected, macros, failures)

    # Ties, outputs and clocks
    check_connections(def_model(layout), "DEF", macros, expected, args.clock_port, failures, taken)
    if netlist:
        check_connections(netlist, "netlist", macros, expected, args.clock_port, failures, taken)
        model = def_model(layout)
        for name in sorted(expected):
            if name in netlist["instances"] and name in model["instances"]:
                in_def = model["instances"][name]["pins"]
                in_netlist = netlist["instances"][name]["pins"]
                if in_def != in_netlist:
                    pins = sorted(pin for pin in set(in_def) | set(in_netlist) if in_def.get(pin) != in_netlist.get(pin))
                    failures.add("differ", f"{name}/{pins[0]}: DEF net {in_def.get(pins[0])}, "
                                 f"netlist net {in_netlist.get(pins[0])}")

    # Area and utilization
    dbu = layout["dbu"]
    cells = []
    physical = 0
    macro_area = 0.0
    for name, component in layout["components"].items():
        master = macros[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        elif any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in PHYSICAL_ONLY):
            physical += 1
        elif master["class"].startswith("CORE"):
            if component["place"] is None:
                failures.add("unplaced", f"standard cell {name}")
                continue
            cells.append(name)
    spare_names = [name for name in cells if name in expected]
    cell_area = sum(macros[layout["components"][name]["master"]]["size"][0]
                    * macros[layout["components"][name]["master"]]["size"][1] for name in cells)
    placed_spare_area = sum(macros[layout["components"][name]["master"]]["size"][0]
                            * macros[layout["components"][name]["master"]]["size"][1] for name in spare_names)
    planned_spare_area = 0.0
    for name, (_, _, master) in expected.items():
        if master not in macros:
            failures.add("master", f"planned master {master} of {name} is in no LEF")
            continue
        planned_spare_area += macros[master]["size"][0] * macros[master]["size"][1]
    if abs(planned_spare_area - placed_spare_area) > 0.001:
        failures.add("area", f"spare area {placed_spare_area:.3f} um2 in the DEF, {planned_spare_area:.3f} um2 planned")

    die = [value / dbu for value in layout["die"]]
    core = (die[0] + args.margin, die[1] + args.margin, die[2] - args.margin, die[3] - args.margin)
    row_box = [math.inf, math.inf, -math.inf, -math.inf]
    for row in layout["rows"]:
        if row["site"] not in sites:
            stop(f"parse: row site {row['site']} is in no LEF")
        site_width, site_height = sites[row["site"]]
        x0, y0 = row["x"] / dbu, row["y"] / dbu
        x1 = x0 + (row["count_x"] - 1) * row["step_x"] / dbu + site_width
        y1 = y0 + (row["count_y"] - 1) * row["step_y"] / dbu + site_height
        row_box = [min(row_box[0], x0), min(row_box[1], y0), max(row_box[2], x1), max(row_box[3], y1)]
    if any(abs(a - b) > 0.0005 for a, b in zip(row_box, core)):
        failures.add("core", "rows span ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, the die less {} um "
                     "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*row_box, args.margin, *core))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print()
    print(f"{'':34s} {'cells':>7s} {'area um2':>10s} {'utilization':>12s}")
    for label, count, area in (("standard cells with spares", len(cells), cell_area),
                               ("standard cells without spares", len(cells) - len(spare_names),
                                cell_area - placed_spare_area),
                               ("spares", len(spare_names), placed_spare_area)):
        utilization = f"{100 * (area + macro_area) / core_area:11.2f}%" if label != "spares" else ""
        print(f"{label:34s} {count:7d} {area:10.1f} {utilization:>12s}")
    print(f"spare area {planned_spare_area:.2f} um2 from the group list and the LEF sizes, "
          f"{100 * planned_spare_area / cell_area:.2f}% of the standard-cell area and "
          f"{100 * planned_spare_area / core_area:.2f}% of the core")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2, macros {macro_area:.1f} um2 "
          f"counted as used; {physical} taps, fill and decap cells not counted")

    # Reach
    centres = {}
    for name in spare_names:
        x, y, width, height = cell_box(layout["components"][name], macros, dbu)
        centres.setdefault(expected[name][0], []).append((x + width / 2, y + height / 2))
    group_centres = [(group, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                     for group, points in sorted(centres.items())]
    channels = pair_channels(layout, macros, args.macro_halo)
    if len(channels) == 0:
        print("reach: no pair channel found, so every cell counts as rows")
    reach = []
    moved_later = []
    for name in cells:
        if name in expected:
            continue
        x, y, width, height = cell_box(layout["components"][name], macros, dbu)
        # Boxes that only touch a cell's edge (within 1 nm) leave it in place.
        inside = [label for label, x0, y0, x1, y1 in later_blockages
                  if x < core[0] + x1 - 0.001 and x + width > core[0] + x0 + 0.001
                  and y < core[1] + y1 - 0.001 and y + height > core[1] + y0 + 0.001]
        if inside:
            moved_later.append((name, inside[0], x - core[0], y - core[1]))
            continue
        x, y = x + width / 2, y + height / 2
        best = min((abs(x - gx) + abs(y - gy), group) for group, gx, gy in group_centres)
        reach.append((best[0], name, best[1], x, y))
    if later_blockages:
        print()
        print(f"blockages that a later stage makes ({args.later_blockages}): "
              + ", ".join(f"{label} ({x0}, {y0})-({x1}, {y1})" for label, x0, y0, x1, y1 in later_blockages))
        print(f"{len(moved_later)} cells overlap them and are left out of the reach, since that stage moves them:")
        for name, label, x, y in sorted(moved_later, key=lambda entry: (entry[1], entry[0])):
            print(f"  {label:20s} {name} at ({x:.2f}, {y:.2f}) um from the core's corner")
    if not reach:
        stop("no standard cell to measure the reach from")
    reach.sort()
    worst = reach[-1]
    percentile = reach[max(0, math.ceil(0.99 * len(reach)) - 1)][0]
    print()
    print(f"reach over {len(reach)} cells to the nearest of {len(group_centres)} group centres (|dx| + |dy|): "
          f"max {worst[0]:.2f} um, 99th percentile {percentile:.2f} um")
    print(f"worst cell {worst[1]} at ({worst[3] - core[0]:.2f}, {worst[4] - core[1]:.2f}) um from the core's corner, "
          f"{region_of(worst[3], worst[4], channels)}, nearest group {worst[2]}")
    by_region = {}
    for distance, name, group, x, y in reach:
        kind = "pair channels" if region_of(x, y, channels) != "rows" else "rows"
        by_region.setdefault(kind, []).append(distance)
    for kind, distances in sorted(by_region.items()):
        print(f"  {kind:14s} {len(distances):6d} cells, max {max(distances):6.2f} um, "
              f"99th percentile {distances[max(0, math.ceil(0.99 * len(distances)) - 1)]:6.2f} um")
    # Groups and reach by place
    bands, west_edge = macro_bands(layout, macros)
    places = {}
    group_places = {}
    for group, gx, gy in group_centres:
        place = place_of(gx, gy, channels, bands, west_edge)
        group_places[group] = place
        entry = places.setdefault(place, [0, 0, 0.0])
        entry[0] += 1
        entry[1] += len(centres[group])
    for distance, name, group, x, y in reach:
        place = place_of(x, y, channels, bands, west_edge)
        entry = places.setdefault(place, [0, 0, 0.0])
        entry[2] = max(entry[2], distance)
    print()
    print(f"{'place':26s} {'groups':>6s} {'spares':>6s} {'reach max um':>12s}")
    for place, (group_count, spare_count, distance) in sorted(places.items()):
        print(f"{place:26s} {group_count:6d} {spare_count:6d} {distance:12.2f}")

    beyond = [entry for entry in reach if entry[0] > args.reach_limit]
    if beyond:
        places = {}
        for distance, name, group, x, y in beyond:
            region = region_of(x, y, channels)
            key = (region, int((x - core[0]) // 16), int((y - core[1]) // 16))
            places.setdefault(key, []).append((distance, name, x, y))
        print(f"{len(beyond)} cells beyond {args.reach_limit} um, by region and 16 um square "
              "(um from the core's lower left corner):")
        for (region, column, row), entries in sorted(places.items(), key=lambda item: -max(item[1])[0]):
            xs = [x - core[0] for _, _, x, _ in entries]
            ys = [y - core[1] for _, _, _, y in entries]
            far = max(entries)
            print(f"  {region:28s} square ({column}, {row}): {len(entries):4d} cells in x {min(xs):.1f}-{max(xs):.1f}, "
                  f"y {min(ys):.1f}-{max(ys):.1f}, worst {far[0]:.2f} um ({far[1]})")
        failures.add("reach", f"max {worst[0]:.2f} um at {worst[1]} exceeds {args.reach_limit} um "
                     f"({len(beyond)} cells beyond)")

    # Spares left after the change
    if change:
        left = {}
        taken_by_kind = {}
        for name in spare_names:
            group, kind, _ = expected[name]
            if name in taken:
                taken_by_kind[kind] = taken_by_kind.get(kind, 0) + 1
            else:
                row = left.setdefault(group_places[group], {})
                row[kind] = row.get(kind, 0) + 1
        left_by_kind = {kind: sum(counts.get(kind, 0) for counts in left.values()) for kind in kinds}
        print()
        print(f"spares left after the change, by place and kind: {sum(left_by_kind.values())} of {len(spare_names)}")
        print(f"{'place':26s}" + "".join(f" {kind:>5s}" for kind in kinds) + f" {'all':>5s}")
        rows = sorted(left.items()) + [("total left", left_by_kind), ("taken", taken_by_kind)]
        for label, counts in rows:
            print(f"{label:26s}" + "".join(f" {counts.get(kind, 0):5d}" for kind in kinds)
                  + f" {sum(counts.values()):5d}")
        print()
        print(f"{'group':6s} {'place':26s} {'left':>4s}  taken")
        taken_groups = {}
        for name in sorted(taken):
            if name in expected:
                taken_groups.setdefault(expected[name][0], []).append(name)
        for group, names in sorted(taken_groups.items()):
            size = sum(1 for name in spare_names if expected[name][0] == group)
            described = []
            for name in names:
                pins = change["pins"].get(name, {})
                described.append(f"{expected[name][1]} (" + ", ".join(f"{pin} {net}" for pin, (net, _) in
                                                                     sorted(pins.items())) + ")")
            print(f"{group:6s} {group_places.get(group, 'not placed'):26s} {size - len(names):4d}  "
                  + "; ".join(described))
        if not taken_groups:
            print("none")

    print()
    if failures:
        for line in failures.lines:
            print(f"spare_cells: FAIL {line}")
        print("spare_cells: FAIL " + ", ".join(f"{count} {rule}" for rule, count in sorted(failures.counts.items())))
        sys.exit(1)
    taken_text = (f"{len(taken)} taken and connected as the change record says, the other "
                  f"{len(spare_names) - len(taken)} " if change else "")
    print(f"spare_cells: PASS {len(spare_names)} spares in {len(groups)} groups as planned and as legalized, "
          f"{taken_text}tied and open, flop clocks on ungated {args.clock_port} leaves, reach max {worst[0]:.2f} um"
          + (f" ({len(moved_later)} cells in later blockages left out)" if later_blockages else ""))


if __name__ == "__main__":
    main()
