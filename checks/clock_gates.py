#!/usr/bin/env python3
"""Holds the test enable of every clock gate in a flat netlist to the port scan_en."""

import argparse
import glob
import gzip
import os
import re
import sys

TEST_ENABLE_PORT = "scan_en"
CLOCK_PORTS = ("clk", "cfg_clk")
TOP = "tld"


class ParseError(Exception):
    pass


# Kit views

def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|latch|ff)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    """Cells with their pins' direction, function and clock-gate role."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = None
        with opener(path, "rt") as handle:
            for line in handle:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "gate": None, "latch": False})
                        cell_depth = depth
                    elif kind == "pin" and cell is not None:
                        pin = cell["pins"].setdefault(name, {})
                        pin_depth = depth
                    elif kind == "latch" and cell is not None:
                        cell["latch"] = True
                else:
                    attribute = LIBERTY_ATTRIBUTE.match(line)
                    if attribute and cell is not None:
                        key, value = attribute.groups()
                        value = value.strip()
                        if pin is not None and depth == pin_depth + 1:
                            if key in ("direction", "function") or key.startswith("clock_gate_"):
                                pin[key] = value
                        elif pin is None and depth == cell_depth + 1 and key == "clock_gating_integrated_cell":
                            cell["gate"] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = pin = None
    return cells


class Kit:
    def __init__(self, platform):
        # Only the TT views of the SEQ, INVBUF and SIMPLE libraries are read, because the AO
        # and OA libraries are large and hold no gate, buffer or tie cell. Pin directions of
        # every cell and macro come from the LEF instead.
        lef_paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        lib_paths = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "*_SEQ_*_TT_*.lib*"))
                           + glob.glob(os.path.join(platform, "lib", "NLDM", "*_INVBUF_*_TT_*.lib*"))
                           + glob.glob(os.path.join(platform, "lib", "NLDM", "*_SIMPLE_*_TT_*.lib*")))
        if not lef_paths or not lib_paths:
            raise ParseError("no LEF or Liberty views under %s" % platform)
        self.directions = read_lef_pins(lef_paths)
        self.cells = read_liberty(lib_paths)
        self.gate_masters = sorted(name for name, cell in self.cells.items() if cell["gate"])
        if not self.gate_masters:
            raise ParseError("no clock-gate cell in the Liberty under %s" % platform)

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell and pin in cell["pins"] and "direction" in cell["pins"][pin]:
            return cell["pins"][pin]["direction"]
        return self.directions.get(master, {}).get(pin)

    # A master named ICG but absent from the Liberty still counts, so that it fails later.
    def is_gate(self, master):
        return master.startswith("ICG") or bool(self.cells.get(master, {}).get("gate"))

    def gate_pin(self, master, role):
        cell = self.cells.get(master)
        if cell is None:
            return None
        for name, pin in cell["pins"].items():
            if pin.get("clock_gate_%s_pin" % role) == "true":
                return name
        return None

    def transfer(self, master, pin):
        """How an output pin follows its inputs: buffer, inverter or tie, else None."""
        function = self.cells.get(master, {}).get("pins", {}).get(pin, {}).get("function")
        if function is None:
            return None
        function = function.replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function in ("0", "1"):
            return ("tie", function)
        inputs = [name for name, other in self.cells[master]["pins"].items()
                  if other.get("direction") == "input"]
        if function in inputs:
            return ("buffer", function)
        if function.startswith("!") and function[1:] in inputs:
            return ("inverter", function[1:])
        if function.endswith("'") and function[:-1] in inputs:
            return ("inverter", function[:-1])
        return None


# Netlist reader

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol>[()\[\]{},;.:=~#])
  )""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri",
            "supply0", "supply1", "assign", "signed", "logic"}


def tokenize(text):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise ParseError("line %d: unparsed text %r" % (line, text[position:].strip().split("\n")[0][:40]))
        position = match.end()
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start(kind)))
    return tokens


def constant_bits(literal):
    literal = literal.replace(" ", "").replace("_", "")
    if "'" not in literal:
        return [("const", bit) for bit in format(int(literal), "032b")]
    width, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if not digits.isdigit():
            raise ParseError("unparsed constant %s" % literal)
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit != "?" else "z") * bits_per_digit[base]
            else:
                bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2),
                               "0%db" % bits_per_digit[base])
    width = int(width) if width else max(len(bits), 32)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [("const", bit) for bit in bits]


class Netlist:
    def __init__(self, path, text):
        self.path = path
        self.tokens = tokenize(text)
        self.text = text
        self.index = 0
        self.modules = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        while not self.at_end():
            self.read_module()

    # token helpers
    def at_end(self):
        return self.index >= len(self.tokens)

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            raise ParseError("unexpected end of file")
        return self.tokens[self.index + offset]

    def take(self, expected=None):
        if self.at_end():
            raise ParseError("unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.fail("expected %r, found %r" % (expected, token[1]), token)
        self.index += 1
        return token

    def fail(self, message, token=None):
        token = token or self.peek()
        line = self.text.count("\n", 0, token[2]) + 1
        raise ParseError("line %d: %s" % (line, message))

    def name(self):
        token = self.take()
        if token[0] != "name" or token[1] in KEYWORDS:
            self.fail("expected a name, found %r" % token[1], token)
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail("expected a number, found %r" % token[1], token)
        return int(token[1])

    def skip_group(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            value = self.take()[1]
            depth += (value == opening) - (value == closing)

    # module
    def read_module(self):
        self.take("module")
        self.modules.append(self.name())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.read_declaration(ansi=True)
                else:
                    self.name()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while self.peek()[1] != "endmodule":
            if self.at_end():
                self.fail("no endmodule")
            word = self.peek()[1]
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
                self.read_declaration()
            elif word == "assign":
                self.take("assign")
                while True:
                    self.read_assign()
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.peek()[0] == "name" and word not in KEYWORDS:
                self.read_instances()
            else:
                self.fail("unparsed statement starting %r" % word)
        self.take("endmodule")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def read_declaration(self, ansi=False):
        kind = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.read_range()
        while True:
            name = self.name()
            if self.peek()[1] == "[":
                self.fail("arrays of nets are not read")
            if width is not None or name not in self.ranges:
                self.ranges[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if kind in ("supply0", "supply1"):
                self.assigns.append((("ref", name, None), ("bits", [("const", kind[-1])])))
            if self.peek()[1] == "=" and not ansi:
                self.take("=")
                self.assigns.append((("ref", name, None), self.read_expression()))
            if self.peek()[1] != ",":
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                break
            self.take(",")
        if not ansi:
            self.take(";")

    def read_assign(self):
        target = self.read_expression()
        self.take("=")
        self.assigns.append((target, self.read_expression()))

    def read_expression(self):
        kind, value, _ = self.peek()
        if value == "~":
            self.take("~")
            return ("not", self.read_expression())
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.read_expression()
                self.take("}")
                return ("concat", [inner] * count)
            parts = [self.read_expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.read_expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            try:
                return ("bits", constant_bits(value))
            except (ValueError, IndexError):
                self.fail("unparsed constant %r" % value)
        if kind == "name" and value not in KEYWORDS:
            name = self.name()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.number()
                low = high
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.number()
                self.take("]")
                return ("ref", name, (high, low))
            return ("ref", name, None)
        self.fail("unparsed expression starting %r" % value)

    def read_instances(self):
        master = self.name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        while True:
            instance = self.name()
            if self.peek()[1] == "[":
                self.fail("instance array %s is not read" % instance)
            self.take("(")
            connections = []
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    self.fail("positional connection on %s is not read" % instance)
                self.take(".")
                pin = self.name()
                self.take("(")
                expression = None if self.peek()[1] == ")" else self.read_expression()
                self.take(")")
                connections.append((pin, expression))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.instances.append((master, instance, connections))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    # nets, bit by bit, most significant first
    def bits(self, expression):
        kind = expression[0]
        if kind == "bits":
            return list(expression[1])
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(part)]
        if kind == "not":
            return [("not", bit) for bit in self.bits(expression[1])]
        _, name, select = expression
        width = self.ranges.get(name)
        if select is None:
            if width is None:
                return [("net", name)]
            high, low = width
        else:
            high, low = select
        step = -1 if high >= low else 1
        return [("net", "%s[%d]" % (name, bit)) for bit in range(high, low + step, step)]

    def connect(self):
        """Index of every net bit's pins, assign drivers and input ports."""
        self.pins_on = {}
        for number, (master, instance, connections) in enumerate(self.instances):
            for pin, expression in connections:
                if expression is None:
                    continue
                for bit in self.bits(expression):
                    if bit[0] == "net":
                        self.pins_on.setdefault(bit[1], []).append((number, pin))
                    elif bit[0] == "not":
                        raise ParseError("inverted connection on pin %s of %s is not read" % (pin, instance))
        self.assigned = {}
        for target, source in self.assigns:
            targets, sources = self.bits(target), self.bits(source)
            if any(bit[0] != "net" for bit in targets):
                raise ParseError("assign to a constant or an inverted net")
            sources = sources[-len(targets):] if len(sources) >= len(targets) else \
                [("const", "0")] * (len(targets) - len(sources)) + sources
            for (_, net), bit in zip(targets, sources):
                self.assigned.setdefault(net, []).append(bit)
        self.inputs = set()
        for name, direction in self.ports.items():
            if direction == "input":
                self.inputs.update(bit[1] for bit in self.bits(("ref", name, None)))

    def pin_bits(self, number, pin):
        for name, expression in self.instances[number][2]:
            if name == pin:
                return None if expression is None else self.bits(expression)
        return None


# Tracing

class Trace:
    """Walks a net back through buffers and inverters to where it starts."""

    def __init__(self, netlist, kit, through_gates=False):
        self.netlist = netlist
        self.kit = kit
        self.through_gates = through_gates

    def start(self, bit):
        netlist, kit = self.netlist, self.kit
        inverted = False
        seen = set()
        while True:
            if bit[0] == "not":
                inverted = not inverted
                bit = bit[1]
                continue
            if bit[0] == "const":
                value = bit[1]
                if inverted and value in "01":
                    value = "1" if value == "0" else "0"
                return ("constant", "1'b" + value, inverted)
            net = bit[1]
            if net in seen:
                return ("loop", net, inverted)
            seen.add(net)

            # A pin of unknown direction could be a second driver, so the trace stops there.
            drivers = []
            if net in netlist.inputs:
                drivers.append(("port", net))
            for source in netlist.assigned.get(net, []):
                drivers.append(("assign", source))
            for number, pin in netlist.pins_on.get(net, []):
                master, instance, _ = netlist.instances[number]
                direction = kit.direction(master, pin)
                if direction is None:
                    return ("unknown", "%s (%s) pin %s on net %s" % (instance, master, pin, net), inverted)
                if direction in ("output", "inout"):
                    drivers.append(("cell", number, pin))
            if not drivers:
                return ("floating", net, inverted)
            if len(drivers) > 1:
                return ("contention", "net %s has %d drivers" % (net, len(drivers)), inverted)

            driver = drivers[0]
            if driver[0] == "port":
                return ("port", net, inverted)
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, number, pin = driver
            master, instance, _ = netlist.instances[number]
            if self.through_gates and kit.is_gate(master) and pin == kit.gate_pin(master, "out"):
                follow = kit.gate_pin(master, "clock")
            else:
                transfer = kit.transfer(master, pin)
                if transfer is None:
                    return ("cell", "%s (%s)" % (instance, master), inverted)
                if transfer[0] == "tie":
                    bit = ("const", transfer[1])
                    continue
                if transfer[0] == "inverter":
                    inverted = not inverted
                follow = transfer[1]
            bits = netlist.pin_bits(number, follow) if follow else None
            if not bits or len(bits) != 1:
                return ("floating", "%s pin %s" % (instance, follow), inverted)
            bit = bits[0]


def describe(result):
    kind, where, inverted = result
    if kind == "port" and where == TEST_ENABLE_PORT and inverted:
        return "is %s inverted (odd number of inverters)" % where
    polarity = " through an odd number of inverters" if inverted else ""
    return {
        "constant": "tied to %s" % where,
        "port": "from port %s%s" % (where, polarity),
        "cell": "driven by %s%s" % (where, polarity),
        "floating": "undriven at %s" % where,
        "contention": where,
        "loop": "loops at net %s" % where,
        "unknown": "meets %s, a master with no LEF or Liberty view" % where,
    }[kind]


def check_gate(netlist, kit, number):
    master, instance, _ = netlist.instances[number]
    problems = []
    cell = kit.cells.get(master)
    if cell is None or not cell["gate"]:
        return ["master %s is not a clock-gate cell of the kit" % master]

    roles = {role: kit.gate_pin(master, role) for role in ("test", "enable", "clock")}
    if roles["test"] is None:
        problems.append("test enable missing (%s has no test pin)" % master)
    else:
        bits = netlist.pin_bits(number, roles["test"])
        if not bits:
            problems.append("test enable unconnected")
        else:
            result = Trace(netlist, kit).start(bits[0])
            if result != ("port", TEST_ENABLE_PORT, False):
                problem = "test enable " + describe(result)
                if TEST_ENABLE_PORT not in problem:
                    problem += ", not " + TEST_ENABLE_PORT
                problems.append(problem)

    if roles["clock"] is not None:
        bits = netlist.pin_bits(number, roles["clock"])
        result = Trace(netlist, kit, through_gates=True).start(bits[0]) if bits else None
        if result is None or result[0] != "port" or result[1] not in CLOCK_PORTS or result[2]:
            problems.append("clock %s, not %s" % (describe(result) if result else "unconnected",
                                                   " or ".join(CLOCK_PORTS)))

    if roles["enable"] is not None:
        bits = netlist.pin_bits(number, roles["enable"])
        result = Trace(netlist, kit).start(bits[0]) if bits else None
        if result is None:
            problems.append("enable unconnected")
        elif result[0] in ("constant", "floating", "unknown", "contention", "loop"):
            problems.append("enable %s" % describe(result))
    return problems


def latch_gates(netlist, kit):
    """Discrete latches whose output gates a clock, as an inferred gate without a test pin would."""
    found = []
    for number, (master, instance, _) in enumerate(netlist.instances):
        cell = kit.cells.get(master)
        if not cell or not cell["latch"] or kit.is_gate(master):
            continue
        frontier = []
        for pin, details in cell["pins"].items():
            if details.get("direction") == "output":
                frontier += [bit[1] for bit in netlist.pin_bits(number, pin) or [] if bit[0] == "net"]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.pins_on.get(net, []):
                load_master, load_instance, connections = netlist.instances[load]
                if kit.direction(load_master, pin) != "input" or load == number:
                    continue
                outputs = [name for name, _ in connections if kit.direction(load_master, name) == "output"]
                if len(outputs) == 1 and kit.transfer(load_master, outputs[0]) and \
                        kit.transfer(load_master, outputs[0])[0] in ("buffer", "inverter"):
                    frontier += [bit[1] for bit in netlist.pin_bits(load, outputs[0]) or [] if bit[0] == "net"]
                    continue
                for other, expression in connections:
                    if other == pin or expression is None or kit.direction(load_master, other) != "input":
                        continue
                    for bit in netlist.bits(expression):
                        result = Trace(netlist, kit, through_gates=True).start(bit)
                        if result[0] == "port" and result[1] in CLOCK_PORTS:
                            found.append((instance, master, load_instance, load_master, result[1]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--list", action="store_true", help="print every gate")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        print("clock_gates: FAIL %s unreadable (%s)" % (arguments.netlist, error))
        return 1

    try:
        kit = Kit(arguments.platform)
        netlist = Netlist(arguments.netlist, text)
        if netlist.modules != [TOP]:
            raise ParseError("modules %s, expected exactly %s" % (", ".join(netlist.modules) or "none", TOP))
        if netlist.ports.get(TEST_ENABLE_PORT) != "input":
            raise ParseError("no input port %s" % TEST_ENABLE_PORT)
        netlist.connect()
    except (OSError, ParseError, ValueError) as error:
        print("clock_gates: FAIL %s %s" % (arguments.netlist, error))
        return 1

    gates = [number for number, (master, _, _) in enumerate(netlist.instances) if kit.is_gate(master)]
    discrete = latch_gates(netlist, kit)
    for latch, master, load, load_master, clock in discrete:
        print("clock_gates: FAIL %s test enable missing, latch %s gates %s with %s (%s)"
              % (latch, master, clock, load, load_master))
    if discrete:
        return 1
    if not gates:
        print("clock_gates: FAIL %s has no clock gate (none of the kit's %d masters %s to %s)"
              % (arguments.netlist, len(kit.gate_masters), kit.gate_masters[0], kit.gate_masters[-1]))
        return 1

    failed = 0
    for number in gates:
        master, instance, _ = netlist.instances[number]
        try:
            problems = check_gate(netlist, kit, number)
        except (ParseError, ValueError) as error:
            problems = ["not read (%s)" % error]
        for problem in problems:
            print("clock_gates: FAIL %s %s" % (instance, problem))
        failed += bool(problems)
        if arguments.list and not problems:
            print("clock_gates: %s %s" % (master, instance))

    if failed:
        print("clock_gates: FAIL %d of %d gates in %s" % (failed, len(gates), arguments.netlist))
        return 1
    print("clock_gates: PASS %d gates, test enable %s" % (len(gates), TEST_ENABLE_PORT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
