#!/usr/bin/env python3
"""Finds the gates of a functional ECO and writes them as a Tcl patch.

Three gate netlists are read: the synthesis of the released RTL (old), the
synthesis of the patched RTL (new) and the released layout's netlist
(layout). A register input whose function differs between old and new is
changed, and a register that only new has is added. The new fan-in cone of
each is copied from the new netlist, cut at every register, at every input
port, and wherever the layout already has a net of the same function.

Functions are compared by simulation: every register output, clock-gate
output, macro output and input port gets the same random words in the
three netlists, and each net's word follows from the Liberty functions of
the cells. Sizes, thresholds, repair buffers, swapped pins and the layout's
scan flops then change nothing. Words can agree by chance, so a net is only
reused where its word is far from constant, and the final netlist is
proved equal to the patched RTL afterwards.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
LEAF_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")


def is_leaf(master):
    return master.startswith(LEAF_PREFIXES)


# Liberty functions as Python expressions on words
def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = to_python(match.group(1))
    return functions


def to_python(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text, text, "eval")


def read_directions(lef_files):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs, inputs


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bhd][0-9a-fA-F]+|[(){}.,;]")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, outputs, inputs):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        tokens = TOKEN.findall(text)
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("module", "wire", "input", "output", "inout"):
                end = tokens.index(";", position)
                if word in ("input", "output"):
                    self.declare(word, tokens[position + 1:end])
                position = end + 1
                continue
            if word == "endmodule":
                break
            if word == "assign":
                raise SystemExit(f"eco_patch: {path} has an assign statement")
            master, instance = word, name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    net = None
                    if tokens[position] == "{":
                        end = tokens.index("}", position)
                        bits = [name_of(token) for token in tokens[position + 1:end] if token != ","]
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                        position = end + 1
                    else:
                        if tokens[position] != ")":
                            net = name_of(tokens[position])
                            position += 1
                        pins[pin] = net
                position += 1
            position += 2
            self.cells[instance] = (master, pins)

        self.driver = {}
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None and pin in outputs[master]:
                    self.driver[net] = (instance, pin)
        self.pin_inputs = inputs
        self.words = {}

    def declare(self, direction, words):
        width = None
        target = self.inputs if direction == "input" else self.outputs
        for word in words:
            if word.startswith("["):
                high, low = (int(bound) for bound in word[1:-1].split(":"))
                width = range(min(high, low), max(high, low) + 1)
            elif word != ",":
                name = name_of(word)
                target.update(f"{name}[{bit}]" for bit in width) if width else target.add(name)

    def word(self, net, functions):
        # iterative depth-first walk, so that long cones need no deep recursion
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current in self.inputs:
                self.words[current] = leaf_word(("port", current))
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"eco_patch: net {current} has no driver")
            instance, pin = self.driver[current]
            master, pins = self.cells[instance]
            if is_leaf(master):
                self.words[current] = leaf_word((instance, pin))
                stack.pop()
                continue
            pending = [input_net for input_pin, input_net in pins.items()
                       if input_pin in self.pin_inputs[master] and input_net and input_net not in self.words]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            values = {input_pin: self.words[input_net] for input_pin, input_net in pins.items()
                      if input_pin in self.pin_inputs[master] and input_net}
            values["MASK"] = MASK
            for output_pin, output_net in pins.items():
                if output_net is not None and self.driver.get(output_net) == (instance, output_pin):
                    self.words[output_net] = eval(functions[master][output_pin], {}, values) & MASK
        return self.words[net]


BUS_BIT = re.compile(r"^(.*)\[(\d+)\](\$\w*)?$")
SMALL_BITS = 6


def random_word(key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    stream = b""
    counter = 0
    while len(stream) * 8 < PATTERNS:
        stream += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
        counter += 1
    return int.from_bytes(stream[:PATTERNS // 8], "little")


def leaf_word(key):
    # The same leaf gets the same word in every netlist. A bus takes a small
    # value in half of the patterns, since decoders compare buses with small
    # constants (register offsets, counts) that uniform words seldom hit.
    name = key[1] if key[0] == "port" else key[0]
    match = BUS_BIT.match(name)
    if not match:
        return random_word(key)
    bus, bit = match.group(1), int(match.group(2))
    small = random_word(("small", bus))
    word = random_word(key) & ~small & MASK
    if bit < SMALL_BITS:
        word |= random_word(("small", bus, bit)) & small
    return word


def dense(word):
    ones = bin(word).count("1")
    return PATTERNS // 50 < ones < PATTERNS - PATTERNS // 50


def tcl_list(parts):
    return "{" + " ".join("{" + part + "}" for part in parts) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    outputs, inputs = read_directions(options.lef)
    functions = read_functions(options.liberty)
    old = Netlist(options.old, outputs, inputs)
    new = Netlist(options.new, outputs, inputs)
    layout = Netlist(options.layout, outputs, inputs)
    if new.inputs != old.inputs or new.outputs != old.outputs:
        raise SystemExit("eco_patch: the patched RTL changes the ports")

    # Changed register inputs and new registers
    changed_pins = []
    new_registers = []
    for instance, (master, pins) in sorted(new.cells.items()):
        if not is_leaf(master):
            continue
        if instance not in old.cells:
            new_registers.append(instance)
            continue
        old_pins = old.cells[instance][1]
        for pin, net in sorted(pins.items()):
            if pin not in inputs[master] or pin == "CLK" or net is None:
                continue
            if new.word(net, functions) != old.word(old_pins[pin], functions):
                changed_pins.append((instance, pin, net))
    for port in sorted(new.outputs):
        if new.word(port, functions) != old.word(port, functions):
            raise SystemExit(f"eco_patch: output {port} changes function")
    for instance, (master, _) in old.cells.items():
        if is_leaf(master) and instance not in new.cells:
            raise SystemExit(f"eco_patch: register {instance} is gone in the patched RTL")

    # Nets of the layout by word, each at its first driver that is not a
    # buffer
    in_layout = {}
    for net, (instance, pin) in layout.driver.items():
        if layout.cells[instance][0].startswith("BUF"):
            continue
        word = layout.word(net, functions)
        if dense(word):
            in_layout.setdefault(word, (instance, pin))

    # Cone copy
    new_register_set = set(new_registers)
    copied = {}
    references = {}

    # One-bit outputs (valid, ready) are read at their port buffer's inner
    # net, inverted where the new logic wants the complement.
    scalar_outputs = {}
    for port in sorted(new.outputs):
        if "[" not in port:
            scalar_outputs.setdefault(new.word(port, functions), ("port", port))
            scalar_outputs.setdefault(~new.word(port, functions) & MASK, ("inverted", port))

    def reference(net):
        if net in references:
            return references[net]
        word = new.word(net, functions)
        if net in new.inputs:
            result = ("port", net)
        elif word in scalar_outputs and scalar_outputs[word][0] == "port":
            result = scalar_outputs[word]
        elif word in scalar_outputs:
            port = scalar_outputs[word][1]
            inverter = f"inverter_{port}"
            result = ("net", f"{options.prefix}inverted_{port}")
            if inverter not in copied:
                copied[inverter] = ("INVx1_ASAP7_75t_R", [("A", ("port", port)), ("Y", result)])
        else:
            instance, pin = new.driver[net]
            if instance in new_register_set:
                result = ("net", options.prefix + net)
            elif is_leaf(new.cells[instance][0]):
                if instance not in layout.cells:
                    raise SystemExit(f"eco_patch: {instance} is not in the layout")
                result = ("pin", instance, pin)
            elif word in in_layout:
                result = ("pin",) + in_layout[word]
            else:
                result = ("net", options.prefix + net)
                references[net] = result
                copy_cell(instance)
        references[net] = result
        return result

    def copy_cell(instance):
        if instance in copied:
            return
        copied[instance] = None
        master, pins = new.cells[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if pin in outputs[master]:
                connections.append((pin, ("net", options.prefix + net)))
            elif pin == "CLK":
                connections.append((pin, ("clock", net)))
            else:
                connections.append((pin, reference(net)))
        copied[instance] = (master, connections)

    sys.setrecursionlimit(100000)
    for instance in new_registers:
        copy_cell(instance)
    reconnections = [(instance, pin, reference(net)) for instance, pin, net in changed_pins]
    if not copied and not reconnections:
        raise SystemExit("eco_patch: the two syntheses do not differ")

    with open(options.out, "w") as handle:
        handle.write("# generated by flow/eco_patch.py; do not edit\n")
        handle.write(f"set eco_new_registers {tcl_list(new_registers)}\n")
        handle.write("set eco_cells {\n")
        for instance, (master, connections) in copied.items():
            name = instance if instance in new_register_set else options.prefix + instance
            pins = " ".join(f"{pin} {tcl_list(reference_parts)}" for pin, reference_parts in connections)
            handle.write(f"  {{{{{name}}} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnections {\n")
        for instance, pin, reference_parts in reconnections:
            handle.write(f"  {{{{{instance}}} {pin} {tcl_list(reference_parts)}}}\n")
        handle.write("}\n")

    gates = len(copied) - len(new_registers)
    changed = sorted({instance for instance, _, _ in changed_pins})
    print(f"eco_patch: {len(new_registers)} registers added, {len(changed)} registers with new inputs "
          f"({len(changed_pins)} pins), {gates} gates copied")
    for instance in changed:
        print(f"  changed {instance}")


if __name__ == "__main__":
    sys.exit(main())
