"""LEF and DEF text readers for the hand-off checks and the pin table."""

import gzip
import re


class Unparsed(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def tokens(path):
    """(line, token) pairs of a LEF file, without comments, with each
    quoted string as one token even where it runs over several lines."""
    with open_text(path) as text:
        content = text.read()
    line = 1
    last = 0
    for match in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', content):
        line += content.count("\n", last, match.start())
        last = match.start()
        token = match.group(0)
        if not token.startswith("#"):
            yield line, token


def rect_of(points):
    (x1, y1), (x2, y2) = points
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# Kit LEF
# Only names, types and sizes are taken from the technology and cell
# LEFs, so these are read leniently: a block is skipped to its END.

class Kit:
    def __init__(self):
        self.layer_types = {}
        self.via_layers = {}
        self.masters = {}
        self.sites = {}


def read_kit_lef(path, kit):
    stream = list(tokens(path))
    position = 0

    def skip_block(name, start):
        index = start
        while index + 1 < len(stream):
            if stream[index][1] == "END" and stream[index + 1][1] == name:
                return index + 2
            index += 1
        raise Unparsed("%s: no END %s" % (path, name))

    def skip_statement(start):
        index = start
        while index < len(stream) and stream[index][1] != ";":
            index += 1
        return index + 1

    while position < len(stream):
        keyword = stream[position][1]
        if keyword in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = stream[position + 1][1]
            end = skip_block(name, position + 2)
            body = [token for _, token in stream[position + 2:end - 2]]
            if keyword == "LAYER":
                if "TYPE" in body:
                    kit.layer_types[name] = body[body.index("TYPE") + 1]
            elif keyword == "VIA":
                kit.via_layers[name] = {body[i + 1] for i, token in enumerate(body) if token == "LAYER"}
            elif keyword == "SITE" and "SIZE" in body:
                at = body.index("SIZE")
                kit.sites[name] = (float(body[at + 1]), float(body[at + 3]))
            elif keyword == "MACRO":
                size = None
                if "SIZE" in body:
                    at = body.index("SIZE")
                    size = (float(body[at + 1]), float(body[at + 3]))
                kit.masters[name] = {
                    "class": body[body.index("CLASS") + 1] if "CLASS" in body else "",
                    "size": size,
                    "layers": {body[i + 1] for i, token in enumerate(body) if token == "LAYER"},
                }
            position = end
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            position = skip_block(keyword, position + 1)
        elif keyword == "END":
            position += 2
        else:
            position = skip_statement(position)
    return kit


def metal_level(name):
    """Routing level of an ASAP7 metal name (M1 is 1), or None."""
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# Abstract LEF
# The abstract is the view under test, so every statement must be known:
# anything else raises Unparsed and fails the check.

TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "USEMINSPACING",
                  "CLEARANCEMEASURE", "MANUFACTURINGGRID"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}


class Abstract:
    def __init__(self):
        self.dbu = None
        self.macros = {}


def read_abstract_lef(path):
    stream = list(tokens(path))
    abstract = Abstract()
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(stream):
            raise Unparsed("%s: ends inside a statement" % path)
        words = [token for _, token in stream[position:position + count]]
        position += count
        return words

    def statement():
        """The tokens up to the next ';', which is consumed."""
        nonlocal position
        start = position
        while position < len(stream) and stream[position][1] != ";":
            position += 1
        if position == len(stream):
            raise Unparsed("%s line %d: no ';'" % (path, stream[start][0]))
        words = [token for _, token in stream[start:position]]
        position += 1
        return words

    def line():
        return stream[min(position, len(stream) - 1)][0]

    def number(word):
        try:
            return float(word)
        except ValueError:
            raise Unparsed("%s line %d: %r is not a number" % (path, line(), word))

    def to_dbu(value):
        scaled = number(value) * abstract.dbu
        if abs(scaled - round(scaled)) > 1e-6:
            raise Unparsed("%s line %d: %s is off the %d-unit grid" % (path, line(), value, abstract.dbu))
        return int(round(scaled))

    def geometry(block):
        """LAYER and RECT statements of a PORT or OBS up to its END, as
        (layer, rect) pairs."""
        shapes = []
        layer = None
        while True:
            at = line()
            if position < len(stream) and stream[position][1] == "END":
                take(1)
                return shapes
            words = statement()
            keyword = words[0]
            if keyword == "LAYER":
                layer = words[1]
                rest = words[2:]
                while rest:
                    if rest[0] in ("SPACING", "DESIGNRULEWIDTH", "WIDTH") and len(rest) >= 2:
                        rest = rest[2:]
                    elif rest[0] == "EXCEPTPGNET":
                        rest = rest[1:]
                    else:
                        raise Unparsed("%s line %d: LAYER %s" % (path, at, " ".join(words[1:])))
            elif keyword == "RECT":
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise Unparsed("%s line %d: RECT %s" % (path, at, " ".join(words[1:])))
                x1, y1, x2, y2 = (to_dbu(value) for value in values)
                shapes.append((layer, rect_of(((x1, y1), (x2, y2)))))
            elif keyword == "CLASS" and block == "PORT":
                continue
            else:
                raise Unparsed("%s line %d: %s is not read by this check" % (path, at, keyword))

    while position < len(stream):
        keyword = stream[position][1]
        if keyword in TOP_STATEMENTS:
            statement()
        elif keyword == "UNITS":
            take(1)
            while stream[position][1] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    abstract.dbu = int(number(words[2]))
            take(2)
        elif keyword == "PROPERTYDEFINITIONS":
            take(1)
            while stream[position][1] != "END":
                statement()
            take(2)
        elif keyword == "MACRO":
            name = take(2)[1]
            if abstract.dbu is None:
                raise Unparsed("%s: MACRO before UNITS DATABASE MICRONS" % path)
            macro = {"class": None, "origin": (0, 0), "size": None, "pins": {}, "obs": []}
            while True:
                at = line()
                if stream[position][1] == "END":
                    if take(2)[1] != name:
                        raise Unparsed("%s line %d: END of the wrong macro" % (path, at))
                    break
                if stream[position][1] == "PIN":
                    pin_name = take(2)[1]
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while True:
                        at = line()
                        if stream[position][1] == "END":
                            if take(2)[1] != pin_name:
                                raise Unparsed("%s line %d: END of the wrong pin" % (path, at))
                            break
                        if stream[position][1] == "PORT":
                            take(1)
                            pin["shapes"].extend(geometry("PORT"))
                            continue
                        words = statement()
                        if words[0] == "DIRECTION":
                            pin["direction"] = " ".join(words[1:])
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                        elif words[0] in PIN_STATEMENTS or words[0].startswith("ANTENNA"):
                            pass
                        else:
                            raise Unparsed("%s line %d: %s in pin %s" % (path, at, words[0], pin_name))
                    if pin_name in macro["pins"]:
                        raise Unparsed("%s: pin %s given twice" % (path, pin_name))
                    macro["pins"][pin_name] = pin
                    continue
                if stream[position][1] == "OBS":
                    take(1)
                    macro["obs"].extend(geometry("OBS"))
                    continue
                words = statement()
                if words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "ORIGIN":
                    macro["origin"] = (to_dbu(words[1]), to_dbu(words[2]))
                elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
                elif words[0] in MACRO_STATEMENTS:
                    pass
                else:
                    raise Unparsed("%s line %d: %s in macro %s" % (path, at, words[0], name))
            abstract.macros[name] = macro
        elif keyword == "END" and position + 1 < len(stream) and stream[position + 1][1] == "LIBRARY":
            take(2)
        else:
            raise Unparsed("%s line %d: %s is not read by this check" % (path, stream[position][0], keyword))

    return abstract


# DEF
# Sections are cut out of the text and read statement by statement. The
# NETS section is only scanned for the layers and vias that it uses.

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}
ROTATED = {"W", "E", "FW", "FE"}


class Design:
    def __init__(self):
        self.dbu = None
        self.name = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.special_wires = {}
        self.vias = {}
        self.net_layers = set()
        self.net_vias = set()


def section(text, name, path):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if start is None:
        return None
    end = re.compile(r"^END %s\b" % name, re.M).search(text, start.end())
    if end is None:
        raise Unparsed("%s: %s has no END" % (path, name))
    return text[start.end():end.start()]


def statements(body):
    """The '- name ...' statements of a section, as token lists."""
    for piece in body.split(";"):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unparsed("statement %r does not start with '-'" % " ".join(words[:6]))
        yield words[1:]


def points_of(words, start, last=None):
    """Points '( x y [ext] )' from words[start], with '*' for the value of
    the point before; returns the points and the index after them."""
    found = [last] if last else []
    index = start
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        if len(values) not in (2, 3):
            raise Unparsed("point ( %s )" % " ".join(values))
        x = found[-1][0] if values[0] == "*" else int(values[0])
        y = found[-1][1] if values[1] == "*" else int(values[1])
        found.append((x, y))
        index = close + 1
    return found[1:] if last else found, index


def read_def(path, pins_only=False):
    with open(path) as handle:
        text = handle.read()
    design = Design()

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not name or not die:
        raise Unparsed("%s: no UNITS, DESIGN or DIEAREA" % path)
    design.dbu = int(units.group(1))
    design.name = name.group(1)
    corners, _ = points_of(die.group(1).replace("(", " ( ").replace(")", " ) ").split(), 0)
    if len(corners) != 2:
        raise Unparsed("%s: DIEAREA is not a rectangle" % path)
    design.die = rect_of(corners)

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        site, x, y, orient, columns, rows, step_x, step_y = match.groups()
        design.rows.append((site, int(x), int(y), orient, int(columns), int(rows),
                            int(step_x or 0), int(step_y or 0)))
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+"
                             r"(?:MASK\s+\d+\s+(?:SAMEMASK\s+)?)?LAYER\s+([^;]+);", text, re.M):
        axis, start, count, step, layers = match.groups()
        for layer in layers.split():
            design.tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))

    body = section(text, "VIAS", path)
    for words in statements(body or ""):
        via = words[0]
        layers = set()
        for index, word in enumerate(words):
            if word == "RECT" or word == "POLYGON":
                layers.add(words[index + 1])
            elif word == "LAYERS":
                layers.update(words[index + 1:index + 4])
        design.vias[via] = layers

    if pins_only:
        body = section(text, "PINS", path)
        for words in statements(body or ""):
            design.pins[words[0]] = read_def_pin(words)
        return design

    body = section(text, "COMPONENTS", path)
    for words in statements(body or ""):
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                (point,), after = points_of(words, index + 1)
                place = (word, point, words[after])
                break
        design.components[words[0]] = (words[1], place)

    body = section(text, "PINS", path)
    for words in statements(body or ""):
        design.pins[words[0]] = read_def_pin(words)

    body = section(text, "SPECIALNETS", path)
    for words in statements(body or ""):
        design.special_wires[words[0]] = read_special_wires(words, design, path)

    body = section(text, "NETS", path)
    if body is None:
        raise Unparsed("%s: no NETS section" % path)
    for match in re.finditer(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW)\s+(\S+)", body):
        design.net_layers.add(match.group(1))
    for match in re.finditer(r"\)\s*([A-Za-z_][^\s;()]*)", body):
        if match.group(1) not in ("RECT", "NEW", "MASK", "VIRTUAL"):
            design.net_vias.add(match.group(1))
    return design


def read_def_pin(words):
    pin = {"net": None, "special": False, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    ports = []
    current = None
    parts = " ".join(words[1:]).split(" + ")
    for part in parts:
        fields = part.replace("+", " ").split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "NET":
            pin["net"] = fields[1]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = fields[1]
        elif keyword == "USE":
            pin["use"] = fields[1]
        elif keyword == "PORT":
            current = {"shapes": [], "place": None}
            ports.append(current)
        elif keyword == "LAYER":
            if current is None:
                current = {"shapes": [], "place": None}
                ports.append(current)
            at = 2
            while fields[at] != "(":
                if fields[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                else:
                    raise Unparsed("pin %s: LAYER %s" % (words[0], " ".join(fields[1:])))
            corners, _ = points_of(fields, at)
            current["shapes"].append((fields[1], corners))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if current is None:
                current = {"shapes": [], "place": None}
                ports.append(current)
            (point,), after = points_of(fields, 1)
            current["place"] = (point, fields[after])
        elif keyword in ("POLYGON", "VIA", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR"):
            raise Unparsed("pin %s: %s is not read by this check" % (words[0], keyword))
        elif keyword.startswith("ANTENNA") or keyword == "SHAPE":
            pass
        else:
            raise Unparsed("pin %s: %s" % (words[0], keyword))
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise Unparsed("pin %s has shapes but no placement" % words[0])
        if port["place"] is None:
            continue
        (px, py), orient = port["place"]
        if orient not in ORIENTATIONS:
            raise Unparsed("pin %s: orientation %s is not read by this check" % (words[0], orient))
        turn = ORIENTATIONS[orient]
        for layer, corners in port["shapes"]:
            moved = [turn(x, y) for x, y in corners]
            pin["shapes"].append((layer, rect_of([(px + x, py + y) for x, y in moved])))
    return pin


def read_special_wires(words, design, path):
    """(layer, rect) shapes of a special net's wires and RECTs. Vias are
    kept as (layer, None) for each of their layers."""
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and (word == "NEW" or words[index - 1] == "+"):
            at = index + 1
            if word == "SHIELD":
                at += 1
            layer = words[at]
            width = int(words[at + 1])
            at += 2
            while at < len(words) and words[at] == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                at += 3
            previous = None
            while at < len(words):
                if words[at] == "(":
                    run, at = points_of(words, at, previous)
                    for point in run:
                        if previous is not None:
                            shapes.append((layer, segment_rect(previous, point, width, path)))
                        previous = point
                elif words[at] in ("NEW", "+", "-"):
                    break
                elif words[at] == "MASK":
                    at += 2
                else:
                    via = words[at]
                    if via in design.vias:
                        layers = design.vias[via]
                    else:
                        layers = {via}
                    shapes.extend((via_layer, None) for via_layer in layers)
                    at += 1
                    if at < len(words) and words[at] == "DO":
                        at += 6
            index = at
        elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
            layer = words[index + 1]
            at = index + 2
            if words[at] == "MASK":
                at += 2
            corners, after = points_of(words, at)
            shapes.append((layer, rect_of(corners[:2]) if word == "RECT" else None))
            index = after
        else:
            index += 1
    return shapes


def segment_rect(start, end, width, path):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    if y1 == y2:
        return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    raise Unparsed("%s: diagonal special wire (%d %d) (%d %d)" % (path, x1, y1, x2, y2))
