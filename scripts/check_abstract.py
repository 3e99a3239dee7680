#!/usr/bin/env python3
import argparse
import decimal
import re
import sys

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ParseError(Exception):
    pass


class Rect:
    __slots__ = ("x1", "y1", "x2", "y2")

    def __init__(self, x1, y1, x2, y2):
        self.x1, self.x2 = min(x1, x2), max(x1, x2)
        self.y1, self.y2 = min(y1, y2), max(y1, y2)

    def key(self):
        return (self.x1, self.y1, self.x2, self.y2)

    def overlaps(self, other):
        return self.x1 < other.x2 and other.x1 < self.x2 and self.y1 < other.y2 and other.y1 < self.y2

    def grown(self, amount):
        return Rect(self.x1 - amount, self.y1 - amount, self.x2 + amount, self.y2 + amount)

    def text(self, dbu):
        return "(%s %s) (%s %s)" % tuple(microns(value, dbu) for value in self.key())


def microns(value, dbu):
    return str(decimal.Decimal(value) / decimal.Decimal(dbu))


def to_dbu(text, dbu, where):
    try:
        value = decimal.Decimal(text) * dbu
    except decimal.InvalidOperation:
        raise ParseError("%s: expected a number, found '%s'" % (where, text))
    if value != value.to_integral_value():
        raise ParseError("%s: %s is off the %d-per-micron database grid" % (where, text, dbu))
    return int(value)


def integer(text, where):
    if not re.fullmatch(r"-?\d+", text):
        raise ParseError("%s: expected an integer, found '%s'" % (where, text))
    return int(text)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def tokenize(lines, first_line):
    tokens = []
    for number, line in enumerate(lines, first_line):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|\S+', line):
            tokens.append((token, number))
    return tokens


class Cursor:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def where(self):
        if self.position < len(self.tokens):
            return "%s:%d" % (self.path, self.tokens[self.position][1])
        return "%s:end" % self.path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def next(self):
        if self.position >= len(self.tokens):
            raise ParseError("%s: unexpected end of file" % self.path)
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, *words):
        where = self.where()
        token = self.next()
        if token not in words:
            raise ParseError("%s: expected %s, found '%s'" % (where, " or ".join(words), token))
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def done(self):
        return self.position >= len(self.tokens)


# lef

def read_tech_layers(path):
    layers = []
    spacing = {}
    vias = set()
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if name is None and words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers.append(name)
            elif name is not None and words[0] == "SPACING" and len(words) == 3 and words[2] == ";":
                spacing.setdefault(name, words[1])
            elif name is not None and words == ["END", name]:
                name = None
            elif name is None and words[0] == "VIA" and len(words) >= 2:
                vias.add(words[1])
    if not layers:
        raise ParseError("%s: no LAYER found" % path)
    return layers, spacing, vias


LEF_IGNORED_PIN_STATEMENTS = re.compile(r"ANTENNA\w+|TAPERRULE|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|MUSTJOIN")


def read_lef_geometry(cursor, dbu, end_words):
    shapes = []
    layer = None
    while cursor.peek() not in end_words:
        where = cursor.where()
        words = cursor.statement()
        if not words:
            raise ParseError("%s: empty statement" % where)
        if words[0] == "LAYER":
            if len(words) not in (2, 4) or (len(words) == 4 and words[2] not in ("SPACING", "DESIGNRULEWIDTH")):
                raise ParseError("%s: cannot parse '%s'" % (where, " ".join(words)))
            layer = words[1]
        elif words[0] == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise ParseError("%s: cannot parse '%s'" % (where, " ".join(words)))
            if layer is None:
                raise ParseError("%s: RECT before any LAYER" % where)
            shapes.append((layer, Rect(*(to_dbu(value, dbu, where) for value in values))))
        elif words[0] == "CLASS" and len(words) == 2:
            pass
        else:
            raise ParseError("%s: cannot parse '%s'" % (where, " ".join(words)))
    return shapes


def read_lef(path, dbu_wanted):
    with open(path) as handle:
        cursor = Cursor(tokenize(handle, 1), path)
    macros = {}
    dbu = None
    while not cursor.done():
        where = cursor.where()
        keyword = cursor.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            cursor.statement()
        elif keyword == "UNITS":
            while cursor.peek() != "END":
                unit_where = cursor.where()
                words = cursor.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    dbu = integer(words[2], unit_where)
                elif len(words) != 2 or words[0] not in ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
                    raise ParseError("%s: cannot parse '%s'" % (unit_where, " ".join(words)))
            cursor.expect("END")
            cursor.expect("UNITS")
        elif keyword == "MACRO":
            if dbu is None:
                raise ParseError("%s: MACRO before UNITS DATABASE MICRONS" % where)
            name = cursor.next()
            macros[name] = read_macro(cursor, name, dbu_wanted)
        elif keyword == "END" and cursor.peek() == "LIBRARY":
            cursor.next()
            if not cursor.done():
                raise ParseError("%s: text after END LIBRARY" % cursor.where())
            return macros
        else:
            raise ParseError("%s: cannot parse statement '%s'" % (where, keyword))
    raise ParseError("%s: no END LIBRARY" % path)


def read_macro(cursor, name, dbu):
    macro = {"size": None, "pins": {}, "obstructions": [], "class": None}
    while True:
        where = cursor.where()
        keyword = cursor.peek()
        if keyword == "END":
            cursor.next()
            cursor.expect(name)
            break
        if keyword == "PIN":
            cursor.next()
            pin_name = unescape(cursor.next())
            if pin_name in macro["pins"]:
                raise ParseError("%s: pin %s given twice" % (where, pin_name))
            macro["pins"][pin_name] = read_lef_pin(cursor, pin_name, dbu)
            continue
        if keyword == "OBS":
            cursor.next()
            macro["obstructions"] += read_lef_geometry(cursor, dbu, ("END",))
            cursor.expect("END")
            continue
        words = cursor.statement()
        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (to_dbu(words[1], dbu, where), to_dbu(words[3], dbu, where))
        elif words[0] == "ORIGIN" and len(words) == 3:
            if to_dbu(words[1], dbu, where) or to_dbu(words[2], dbu, where):
                raise ParseError("%s: a non-zero ORIGIN is not handled" % where)
        elif words[0] == "FOREIGN" and len(words) in (2, 4, 5):
            if len(words) > 2 and (to_dbu(words[2], dbu, where) or to_dbu(words[3], dbu, where)):
                raise ParseError("%s: a FOREIGN offset is not handled" % where)
        elif words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif words[0] in ("SYMMETRY", "SITE", "PROPERTY"):
            pass
        else:
            raise ParseError("%s: cannot parse '%s'" % (where, " ".join(words)))
    if macro["size"] is None:
        raise ParseError("%s: macro %s has no SIZE" % (cursor.path, name))
    return macro


def read_lef_pin(cursor, name, dbu):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        where = cursor.where()
        keyword = cursor.peek()
        if keyword == "END":
            cursor.next()
            if unescape(cursor.next()) != name:
                raise ParseError("%s: pin %s ends with another name" % (where, name))
            return pin
        if keyword == "PORT":
            cursor.next()
            pin["shapes"] += read_lef_geometry(cursor, dbu, ("END",))
            cursor.expect("END")
            continue
        words = cursor.statement()
        if words[0] == "DIRECTION" and len(words) in (2, 3):
            pin["direction"] = words[1]
        elif words[0] == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif words[0] == "SHAPE" and len(words) == 2:
            pass
        elif LEF_IGNORED_PIN_STATEMENTS.fullmatch(words[0]):
            pass
        else:
            raise ParseError("%s: cannot parse '%s'" % (where, " ".join(words)))


# def

DEF_SIMPLE = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY")
DEF_COUNTED = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES",
               "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES")


def read_def(path, vias):
    vias = set(vias)
    design = {"name": None, "dbu": None, "die": None, "pins": None, "special": None, "skipped": {}}
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    pending = []
    while index < len(lines):
        line = lines[index]
        number = index + 1
        index += 1
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if pending:
            pending += words
        elif words[0] in DEF_COUNTED:
            section = words[0]
            if len(words) != 3 or words[2] != ";":
                raise ParseError("%s:%d: cannot parse section head '%s'" % (path, number, " ".join(words)))
            count = integer(words[1], "%s:%d" % (path, number))
            end = index
            while end < len(lines) and lines[end].split() != ["END", section]:
                end += 1
            if end == len(lines):
                raise ParseError("%s:%d: no END %s" % (path, number, section))
            body = lines[index:end]
            if section == "PINS":
                design["pins"] = read_def_pins(tokenize(body, index + 1), path, count)
            elif section == "SPECIALNETS":
                design["special"] = read_def_special(tokenize(body, index + 1), path, count, vias)
            else:
                items = sum(1 for text in body if text.lstrip().startswith("- "))
                if items != count:
                    raise ParseError("%s:%d: %s declares %d items and holds %d" % (path, number, section, count, items))
                design["skipped"][section] = count
                if section == "VIAS":
                    vias.update(text.split()[1] for text in body if text.lstrip().startswith("- "))
            index = end + 1
            continue
        elif words[0] == "PROPERTYDEFINITIONS":
            start = index
            while index < len(lines) and lines[index].split() != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
            if index == len(lines):
                raise ParseError("%s:%d: no END PROPERTYDEFINITIONS" % (path, number))
            design["skipped"]["PROPERTYDEFINITIONS"] = index - start
            index += 1
            continue
        elif words[:2] == ["END", "DESIGN"]:
            for rest in lines[index:]:
                if rest.split("#", 1)[0].strip():
                    raise ParseError("%s: text after END DESIGN" % path)
            break
        elif words[0] in DEF_SIMPLE:
            pending = list(words)
        else:
            raise ParseError("%s:%d: cannot parse statement '%s'" % (path, number, words[0]))
        if pending and pending[-1] == ";":
            read_def_statement(pending[:-1], path, number, design)
            pending = []
    else:
        raise ParseError("%s: no END DESIGN" % path)
    for part, text in (("name", "DESIGN"), ("dbu", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"),
                       ("pins", "PINS"), ("special", "SPECIALNETS")):
        if design[part] is None:
            raise ParseError("%s: no %s" % (path, text))
    return design


def read_def_statement(words, path, number, design):
    where = "%s:%d" % (path, number)
    if words[0] == "DESIGN" and len(words) == 2:
        design["name"] = words[1]
    elif words[0] == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
            raise ParseError("%s: cannot parse '%s'" % (where, " ".join(words)))
        design["dbu"] = integer(words[3], where)
    elif words[0] == "DIEAREA":
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words[1:]))
        if len(points) != 2 or " ".join(words[1:]).count("(") != 2:
            raise ParseError("%s: DIEAREA is not a rectangle given by two corners" % where)
        design["die"] = Rect(*(int(value) for point in points for value in point))


def read_points(cursor, count):
    points = []
    for _ in range(count):
        where = cursor.where()
        cursor.expect("(")
        x = integer(cursor.next(), where)
        y = integer(cursor.next(), where)
        cursor.expect(")")
        points.append((x, y))
    return points


def transform(point, origin, orientation):
    x, y = point
    x, y = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]
    return x + origin[0], y + origin[1]


def read_def_pins(tokens, path, count):
    cursor = Cursor(tokens, path)
    pins = {}
    while not cursor.done():
        cursor.expect("-")
        name = unescape(cursor.next())
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [{"shapes": [], "place": None}]
        while True:
            where = cursor.where()
            token = cursor.next()
            if token == ";":
                break
            if token != "+":
                raise ParseError("%s: pin %s: cannot parse '%s'" % (where, name, token))
            keyword = cursor.next()
            if keyword == "NET":
                cursor.next()
            elif keyword == "SPECIAL":
                pass
            elif keyword == "DIRECTION":
                pin["direction"] = cursor.next()
            elif keyword == "USE":
                pin["use"] = cursor.next()
            elif keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
            elif keyword == "LAYER":
                layer = cursor.next()
                while cursor.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    cursor.next()
                    cursor.next()
                corners = read_points(cursor, 2)
                ports[-1]["shapes"].append((layer, Rect(*corners[0], *corners[1])))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                place = read_points(cursor, 1)[0]
                orientation = cursor.expect(*ORIENTATIONS)
                ports[-1]["place"] = (place, orientation)
            else:
                raise ParseError("%s: pin %s: cannot parse '+ %s'" % (where, name, keyword))
        for port in ports:
            if port["place"] is None:
                raise ParseError("%s: pin %s has a port without a placement" % (path, name))
            origin, orientation = port["place"]
            for layer, rect in port["shapes"]:
                corner_1 = transform((rect.x1, rect.y1), origin, orientation)
                corner_2 = transform((rect.x2, rect.y2), origin, orientation)
                pin["shapes"].append((layer, Rect(*corner_1, *corner_2)))
        if name in pins:
            raise ParseError("%s: pin %s given twice" % (path, name))
        pins[name] = pin
    if len(pins) != count:
        raise ParseError("%s: PINS declares %d pins and holds %d" % (path, count, len(pins)))
    return pins


def read_def_special(tokens, path, count, vias):
    cursor = Cursor(tokens, path)
    nets = {}
    while not cursor.done():
        cursor.expect("-")
        name = unescape(cursor.next())
        wires = []
        while cursor.peek() == "(":
            cursor.next()
            cursor.next()
            cursor.next()
            cursor.expect(")")
        while True:
            where = cursor.where()
            token = cursor.next()
            if token == ";":
                break
            if token != "+":
                raise ParseError("%s: net %s: cannot parse '%s'" % (where, name, token))
            keyword = cursor.next()
            if keyword in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "PATTERN", "ORIGINAL"):
                cursor.next()
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                wires += read_special_wiring(cursor, name, vias)
            elif keyword == "RECT":
                layer = cursor.next()
                corners = read_points(cursor, 2)
                wires.append((layer, Rect(*corners[0], *corners[1])))
            else:
                raise ParseError("%s: net %s: cannot parse '+ %s'" % (where, name, keyword))
        nets[name] = wires
    if len(nets) != count:
        raise ParseError("%s: SPECIALNETS declares %d nets and holds %d" % (path, count, len(nets)))
    return nets


def read_special_wiring(cursor, name, vias):
    wires = []
    while True:
        where = cursor.where()
        layer = cursor.next()
        width = integer(cursor.next(), where)
        while cursor.peek() == "+":
            option = cursor.peek(1)
            if option in ("SHAPE", "MASK", "STYLE"):
                cursor.next()
                cursor.next()
                cursor.next()
            else:
                break
        previous = None
        while True:
            token = cursor.peek()
            if token == "(":
                cursor.next()
                values = []
                while cursor.peek() != ")":
                    values.append(cursor.next())
                cursor.next()
                if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
                    raise ParseError("%s: net %s: cannot parse a point" % (where, name))
                x = previous[0] if values[0] == "*" else integer(values[0], where)
                y = previous[1] if values[1] == "*" else integer(values[1], where)
                if len(values) == 3:
                    raise ParseError("%s: net %s: a point with an extension is not handled" % (where, name))
                if previous is not None and width:
                    wires.append((layer, segment(previous, (x, y), width, where)))
                previous = (x, y)
            elif token in ("NEW", "+", ";"):
                break
            else:
                where = cursor.where()
                if cursor.next() not in vias:
                    raise ParseError("%s: net %s: '%s' is neither a point nor a known via" % (where, name, token))
                if cursor.peek() in ORIENTATIONS:
                    cursor.next()
                if cursor.peek() == "DO":
                    for _ in range(6):
                        cursor.next()
        if cursor.peek() != "NEW":
            return wires
        cursor.next()


def segment(start, end, width, where):
    # special wires end flush with their points, which is how the GDS writer draws them
    half = width // 2
    if width % 2:
        raise ParseError("%s: odd special wire width %d" % (where, width))
    if start[0] == end[0]:
        return Rect(start[0] - half, start[1], end[0] + half, end[1])
    if start[1] == end[1]:
        return Rect(start[0], start[1] - half, end[0], end[1] + half)
    raise ParseError("%s: diagonal special wire" % where)


# checks

def side_of(shapes, die):
    sides = set()
    for _, rect in shapes:
        distances = {"west": rect.x1 - die.x1, "east": die.x2 - rect.x2,
                     "south": rect.y1 - die.y1, "north": die.y2 - rect.y2}
        nearest = min(distances.values())
        sides.update(side for side, distance in distances.items() if distance == nearest)
    return sides


def access_strip(rect, side, die):
    if side == "west":
        return Rect(die.x1, rect.y1, rect.x2, rect.y2)
    if side == "east":
        return Rect(rect.x1, rect.y1, die.x2, rect.y2)
    if side == "south":
        return Rect(rect.x1, die.y1, rect.x2, rect.y2)
    return Rect(rect.x1, rect.y1, rect.x2, die.y2)


def shape_set(shapes):
    return sorted((layer, rect.key()) for layer, rect in shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--power-layer", required=True)
    parser.add_argument("--signal-layers", required=True, help="comma-separated")
    parser.add_argument("--limit", type=int, default=20, help="problems printed per kind")
    arguments = parser.parse_args()

    problems = {}
    pins_in_error = set()

    def problem(kind, text, name=None):
        problems.setdefault(kind, []).append(text)
        if name:
            pins_in_error.add(name)

    try:
        layers, spacing_text, vias = read_tech_layers(arguments.tech_lef)
        design = read_def(arguments.def_path, vias)
        dbu = design["dbu"]
        macros = read_lef(arguments.lef, dbu)
        signal_layers = arguments.signal_layers.split(",")
        power_layer = arguments.power_layer
        for layer in signal_layers + [power_layer]:
            if layer not in layers:
                raise ParseError("layer %s is not in %s" % (layer, arguments.tech_lef))
        spacing = {}
        for layer, value in spacing_text.items():
            try:
                spacing[layer] = to_dbu(value, dbu, layer)
            except ParseError:
                pass
    except (OSError, ParseError) as error:
        print("check-abstract: FAIL, %s" % error)
        return 1

    die = design["die"]
    print("read %s: design %s, %d per micron, sections counted and not read: %s" % (
        arguments.def_path, design["name"], dbu,
        ", ".join("%s %d" % item for item in sorted(design["skipped"].items()))))
    if list(macros) != [design["name"]]:
        print("check-abstract: FAIL, the LEF holds macros %s, expected only %s" % (" ".join(macros), design["name"]))
        return 1
    macro = macros[design["name"]]
    print("read %s: macro %s, class %s, %d pins, %d obstruction rectangles" % (
        arguments.lef, design["name"], macro["class"], len(macro["pins"]), len(macro["obstructions"])))

    # outline
    width, height = macro["size"]
    print("outline: LEF SIZE %s by %s um, DEF DIEAREA %s" % (microns(width, dbu), microns(height, dbu), die.text(dbu)))
    if (die.x2 - die.x1, die.y2 - die.y1) != (width, height):
        problem("outline", "LEF SIZE %s by %s differs from DIEAREA %s" % (
            microns(width, dbu), microns(height, dbu), die.text(dbu)))
    if macro["class"] != "BLOCK":
        problem("outline", "LEF CLASS is %s, not BLOCK" % macro["class"])

    # lef geometry in the def frame
    def placed(shapes):
        return [(layer, Rect(rect.x1 + die.x1, rect.y1 + die.y1, rect.x2 + die.x1, rect.y2 + die.y1))
                for layer, rect in shapes]

    lef_pins = {name: dict(pin, shapes=placed(pin["shapes"])) for name, pin in macro["pins"].items()}
    obstructions = placed(macro["obstructions"])
    def_pins = design["pins"]

    # pins both ways
    for name in sorted(set(lef_pins) - set(def_pins)):
        problem("pins", "%s is in the LEF only" % name, name)
    for name in sorted(set(def_pins) - set(lef_pins)):
        problem("pins", "%s is in the DEF only" % name, name)
    common = sorted(set(lef_pins) & set(def_pins))
    supply = [name for name in common if lef_pins[name]["use"] in ("POWER", "GROUND")]
    sides = {}
    for name in common:
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if not lef_pin["shapes"] or not def_pin["shapes"]:
            problem("pins", "%s has no shape in the %s" % (name, "LEF" if not lef_pin["shapes"] else "DEF"), name)
            continue
        for field in ("direction", "use"):
            if lef_pin[field] != def_pin[field]:
                problem("pins", "%s %s %s in the LEF, %s in the DEF" % (name, field, lef_pin[field], def_pin[field]), name)
        lef_layers = sorted(set(layer for layer, _ in lef_pin["shapes"]))
        def_layers = sorted(set(layer for layer, _ in def_pin["shapes"]))
        lef_shapes, def_shapes = shape_set(lef_pin["shapes"]), shape_set(def_pin["shapes"])
        if lef_layers != def_layers:
            problem("pins", "%s on %s in the LEF, %s in the DEF" % (name, " ".join(lef_layers), " ".join(def_layers)), name)
        elif lef_shapes != def_shapes:
            problem("pins", "%s shapes differ, LEF %s, DEF %s" % (
                name,
                "; ".join("%s %s" % (layer, Rect(*key).text(dbu)) for layer, key in lef_shapes if (layer, key) not in def_shapes) or "none",
                "; ".join("%s %s" % (layer, Rect(*key).text(dbu)) for layer, key in def_shapes if (layer, key) not in lef_shapes) or "none"),
                name)
        if name in supply:
            if lef_layers != [power_layer]:
                problem("pins", "%s is a supply pin on %s, not only on %s" % (name, " ".join(lef_layers), power_layer), name)
            continue
        outside = [layer for layer in lef_layers if layer not in signal_layers]
        if outside:
            problem("pins", "%s is a signal pin on %s, outside %s" % (name, " ".join(outside), arguments.signal_layers), name)
        lef_side, def_side = side_of(lef_pin["shapes"], die), side_of(def_pin["shapes"], die)
        if lef_side != def_side:
            problem("pins", "%s on the %s side in the LEF, %s in the DEF" % (
                name, "/".join(sorted(lef_side)), "/".join(sorted(def_side))), name)
        if len(lef_side) != 1:
            problem("access", "%s has no single nearest die edge (%s)" % (name, "/".join(sorted(lef_side))), name)
            continue
        sides[name] = next(iter(lef_side))
    print("pins: %d in the LEF, %d in the DEF, %d equal in both (direction, use, layer, side, every rectangle exact)" % (
        len(lef_pins), len(def_pins), len(set(common) - pins_in_error)))
    tally = {}
    for name, side in sides.items():
        key = (side, " ".join(sorted(set(layer for layer, _ in lef_pins[name]["shapes"]))))
        tally[key] = tally.get(key, 0) + 1
    print("signal pins by side and layer: %s" % ", ".join(
        "%s %s %d" % (side, layer, count) for (side, layer), count in sorted(tally.items())))

    # supply pins against the special nets
    special = design["special"]
    for name in supply:
        pin_shapes = shape_set([shape for shape in def_pins[name]["shapes"] if shape[0] == power_layer])
        straps = shape_set([shape for shape in special.get(name, []) if shape[0] == power_layer])
        if name not in special:
            problem("supply", "%s has no special net in the DEF" % name, name)
        elif pin_shapes != straps:
            problem("supply", "%s has %d pin shapes on %s and %d straps of its special net there, and they differ" % (
                name, len(pin_shapes), power_layer, len(straps)), name)
        else:
            print("supply %s: %d LEF rectangles on %s, equal to the DEF pin's %d shapes and to the %d %s straps of "
                  "special net %s" % (name, len(lef_pins[name]["shapes"]), power_layer, len(pin_shapes), len(straps),
                                      power_layer, name))

    # obstructions and pin access
    for layer in sorted(set(layer for layer, _ in obstructions) - set(layers)):
        problem("obstructions", "OBS layer %s is not in the technology LEF" % layer)
    above = layers[layers.index(power_layer):]
    clear = 0
    for name in supply:
        for layer, rect in lef_pins[name]["shapes"]:
            hits = [(obs_layer, obs) for obs_layer, obs in obstructions if obs_layer in above and obs.overlaps(rect)]
            for obs_layer, obs in hits:
                problem("access", "%s %s %s is covered by OBS %s %s" % (name, layer, rect.text(dbu), obs_layer, obs.text(dbu)), name)
            clear += not hits
    for name, side in sorted(sides.items()):
        for layer, rect in lef_pins[name]["shapes"]:
            if layer not in spacing:
                problem("access", "%s: no minimum spacing read for layer %s" % (name, layer), name)
                continue
            reach = access_strip(rect, side, die).grown(spacing[layer])
            hits = [obs for obs_layer, obs in obstructions if obs_layer == layer and obs.overlaps(reach)]
            for obs in hits:
                problem("access", "%s %s %s, reached from the %s edge, meets OBS %s" % (
                    name, layer, rect.text(dbu), side, obs.text(dbu)), name)
            others = sorted(set(other for other, other_pin in lef_pins.items() if other != name
                                for other_layer, other_rect in other_pin["shapes"]
                                if other_layer == layer and other_rect.overlaps(reach)))
            for other in others:
                problem("access", "%s %s %s, reached from the %s edge, comes within spacing of pin %s" % (
                    name, layer, rect.text(dbu), side, other), name)
            clear += not hits and not others
    total = sum(len(lef_pins[name]["shapes"]) for name in supply) + sum(len(lef_pins[name]["shapes"]) for name in sides)
    print("access: %d of %d pin rectangles clear (supply: no OBS on %s overlaps them; signal: no OBS or other pin on "
          "their layer within one minimum spacing of the strip from the die edge to the pin)" % (clear, total, " ".join(above)))

    failed = 0
    for kind in ("outline", "pins", "supply", "obstructions", "access"):
        texts = problems.get(kind, [])
        failed += len(texts)
        for text in texts[:arguments.limit]:
            print("  %s: %s" % (kind, text))
        if len(texts) > arguments.limit:
            print("  %s: %d more" % (kind, len(texts) - arguments.limit))
    if failed:
        print("check-abstract: FAIL, %d problem%s (%s)" % (failed, "s" if failed > 1 else "", ", ".join(
            "%s %d" % (kind, len(texts)) for kind, texts in problems.items())))
        return 1
    print("check-abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
