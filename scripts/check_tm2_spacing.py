#!/usr/bin/env python3
"""Wide-line spacing on TopMetal2 (rule TM2.bR) in a block's DEF: check_tm2_spacing.py [--def FILE]"""

import argparse
import os
import re
import sys

LAYER = "TopMetal2"
WIDE = 5.0
RUN = 50.0
SPACE = 5.0
SHOWN = 20
BUCKET = 50000

DEFAULT_DEF = "build/sylhet_dof/2_floorplan.def"
DEFAULT_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP",
                "FIXEDBUMP", "FREQUENCY", "PROPERTY", "XTALK", "SHIELDNET",
                "COMPONENTPIN", "SUBNET", "MUSTJOIN"}


class Unparsed(Exception):
    pass


def tokens(text):
    return re.findall(r"[();]|[^\s();]+", text)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [part for part in re.split(r"(?:^|\s);(?=\s|$)", body) if part.strip()]


def place(rect, x, y, orient="N"):
    if orient not in ORIENTS:
        raise Unparsed(f"orientation {orient}")
    turn = ORIENTS[orient]
    ax, ay = turn(rect[0], rect[1])
    bx, by = turn(rect[2], rect[3])
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


# Via shapes on the layer, relative to the via's origin

def lef_vias(path, units):
    vias, widths = {}, {}
    text = open(path).read()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M | re.I)
        if width:
            widths[name] = round(float(width.group(1)) * units)
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        rects, layer = [], None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            keyword = words[0].upper() if words else ""
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer == LAYER:
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        vias[name] = rects
    return vias, widths


def def_vias(body, vias):
    for statement in statements(body):
        words = tokens(statement)
        if words[:1] != ["-"]:
            raise Unparsed(f"via: {statement.strip()[:80]}")
        name, rects, fields = words[1], [], {}
        i = 2
        while i < len(words):
            if words[i] == "+":
                key = words[i + 1]
                if key == "RECT":
                    layer = words[i + 2]
                    x1, y1, x2, y2 = (int(words[j]) for j in (i + 4, i + 5, i + 8, i + 9))
                    if layer == LAYER:
                        rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    i += 11
                    continue
                if key == "POLYGON":
                    if words[i + 2] == LAYER:
                        raise Unparsed(f"polygon on {LAYER} in via {name}")
                    i += 3
                    while i < len(words) and words[i] != "+":
                        i += 1
                    continue
                values, i = [], i + 2
                while i < len(words) and words[i] != "+":
                    values.append(words[i])
                    i += 1
                fields[key] = values
            else:
                raise Unparsed(f"via {name}: {words[i]}")
        if "VIARULE" in fields:
            try:
                bottom, _, top = fields["LAYERS"]
                cut_x, cut_y = map(int, fields["CUTSIZE"])
                space_x, space_y = map(int, fields["CUTSPACING"])
                enclosure = list(map(int, fields["ENCLOSURE"]))
                # DEF leaves ROWCOL out of a single-cut via
                rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
                origin = list(map(int, fields.get("ORIGIN", ["0", "0"])))
                offset = list(map(int, fields.get("OFFSET", ["0"] * 4)))
            except (KeyError, ValueError):
                raise Unparsed(f"via {name}: {' '.join(words[2:])[:80]}")
            if "PATTERN" in fields:
                raise Unparsed(f"via {name}: cut pattern")
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                if layer == LAYER:
                    half_x = array_x / 2 + enclose_x
                    half_y = array_y / 2 + enclose_y
                    cx, cy = origin[0] + shift_x, origin[1] + shift_y
                    rects.append((round(cx - half_x), round(cy - half_y), round(cx + half_x), round(cy + half_y)))
        vias[name] = rects


# Wiring of nets and special nets

class Wiring:
    def __init__(self, vias, default_width, special, rules=None):
        self.vias = vias
        self.default_width = default_width
        self.rules = rules or {}
        self.rule = None
        self.special = special
        self.shapes = []
        self.last_via = None

    def wire(self, net, layer, width, start, end):
        if layer != LAYER:
            return
        (x1, y1, ext1), (x2, y2, ext2) = start, end
        if width is None:
            raise Unparsed(f"net {net}: no width for {LAYER}")
        half = width / 2
        if y1 == y2:
            low, high = sorted([(x1, ext1), (x2, ext2)])
            rect = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
        elif x1 == x2:
            low, high = sorted([(y1, ext1), (y2, ext2)])
            rect = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
        else:
            raise Unparsed(f"net {net}: diagonal wire on {LAYER}")
        self.shapes.append((tuple(round(value) for value in rect), net))

    def via(self, net, name, x, y, orient="N"):
        if name not in self.vias:
            raise Unparsed(f"net {net}: via {name} is defined in neither the DEF nor the LEF")
        for rect in self.vias[name]:
            self.shapes.append((place(rect, x, y, orient), net))

    def statement(self, text):
        words = tokens(text)
        if words[:1] != ["-"] or len(words) < 2:
            raise Unparsed(text.strip()[:80])
        net = words[1]
        self.rule = None
        i, layer, width, last, routing = 2, None, None, None, False
        while i < len(words):
            word = words[i]
            if word == "(":
                close = words.index(")", i)
                values = words[i + 1:close]
                if routing:
                    if len(values) not in (2, 3):
                        raise Unparsed(f"net {net}: point {' '.join(values)}")
                    x = last[0] if values[0] == "*" and last else values[0]
                    y = last[1] if values[1] == "*" and last else values[1]
                    try:
                        x, y = int(x), int(y)
                        ext = int(values[2]) if len(values) == 3 else self.extension(width)
                    except (TypeError, ValueError):
                        raise Unparsed(f"net {net}: point {' '.join(values)}")
                    point = (x, y, ext)
                    if last is not None:
                        self.wire(net, layer, width, last, point)
                    last = point
                i = close + 1
            elif word == "+":
                key = words[i + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    i += 2
                    if key == "SHIELD":
                        i += 1
                    layer, width, i = self.layer_and_width(net, words, i)
                    last, routing = None, True
                elif key == "NONDEFAULTRULE":
                    if words[i + 2] not in self.rules:
                        raise Unparsed(f"net {net}: rule {words[i + 2]} is not in the DEF")
                    self.rule = self.rules[words[i + 2]]
                    i += 3
                elif key in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                    i += 3
                elif key == "TAPER":
                    i += 2
                elif key == "RECT" and self.special:
                    rect_layer = words[i + 2]
                    x1, y1, x2, y2 = (int(words[j]) for j in (i + 4, i + 5, i + 8, i + 9))
                    if rect_layer == LAYER:
                        self.shapes.append(((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), net))
                    i += 11
                elif key == "POLYGON":
                    if words[i + 2] == LAYER:
                        raise Unparsed(f"net {net}: polygon on {LAYER}")
                    i += 3
                    while i < len(words) and words[i] not in ("+", "NEW"):
                        i += 1
                elif key == "VIA":
                    name, i = words[i + 2], i + 3
                    orient = "N"
                    if i < len(words) and words[i] in ORIENTS:
                        orient, i = words[i], i + 1
                    while i < len(words) and words[i] == "(":
                        self.via(net, name, int(words[i + 1]), int(words[i + 2]), orient)
                        i += 4
                elif key in NET_KEYWORDS:
                    routing, i = False, i + 2
                    while i < len(words) and words[i] != "+":
                        i += 1
                else:
                    raise Unparsed(f"net {net}: + {key}")
            elif word == "NEW" and routing:
                layer, width, i = self.layer_and_width(net, words, i + 1)
                last = None
            elif word == "RECT" and routing and not self.special:
                if layer == LAYER and last is not None:
                    dx1, dy1, dx2, dy2 = (int(words[j]) for j in (i + 2, i + 3, i + 4, i + 5))
                    x, y = last[0], last[1]
                    self.shapes.append(((x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)), net))
                i += 7
            elif word == "VIRTUAL" and routing:
                close = words.index(")", i)
                values = words[i + 2:close]
                last = (int(values[0]), int(values[1]), self.extension(width))
                i = close + 1
            elif word == "MASK" and routing:
                i += 2
            elif word == "DO" and routing and self.last_via:
                count_x, count_y = int(words[i + 1]), int(words[i + 3])
                step_x, step_y = int(words[i + 5]), int(words[i + 6])
                name, x, y = self.last_via
                for column in range(count_x):
                    for row in range(count_y):
                        if column or row:
                            self.via(net, name, x + column * step_x, y + row * step_y)
                i += 7
            elif word in ("STYLE", "TAPERRULE") and routing:
                i += 2
            elif word == "TAPER" and routing:
                i += 1
            elif routing and last is not None and re.match(r"[A-Za-z_]", word):
                orient, i = "N", i + 1
                if i < len(words) and words[i] in ORIENTS:
                    orient, i = words[i], i + 1
                self.via(net, word, last[0], last[1], orient)
                self.last_via = (word, last[0], last[1])
            else:
                raise Unparsed(f"net {net}: {' '.join(words[max(2, i - 3):i + 4])}")

    def layer_and_width(self, net, words, i):
        layer, i = words[i], i + 1
        if self.special:
            try:
                return layer, int(words[i]), i + 1
            except (IndexError, ValueError):
                raise Unparsed(f"net {net}: special wire on {layer} without a width")
        if i < len(words) and words[i] == "TAPER":
            return layer, self.default_width, i + 1
        if self.rule is not None and layer in self.rule:
            return layer, self.rule[layer], i
        return layer, self.default_width, i

    def extension(self, width):
        # Special wires end flush at their points, while regular wires run on by half their width.
        if self.special or width is None:
            return 0
        return width / 2


def rule_widths(body, layer):
    rules = {}
    for statement in statements(body):
        words = tokens(statement)
        if words[:1] != ["-"]:
            raise Unparsed(f"rule: {statement.strip()[:80]}")
        widths = rules.setdefault(words[1], {})
        for i in range(2, len(words) - 4):
            if words[i:i + 2] == ["+", "LAYER"] and words[i + 3] == "WIDTH":
                widths[words[i + 2]] = int(words[i + 4])
    return rules


def pin_shapes(body):
    shapes = []
    for statement in statements(body):
        words = tokens(statement)
        if words[:1] != ["-"]:
            raise Unparsed(f"pin: {statement.strip()[:80]}")
        name, ports, current = words[1], [], None
        i = 2
        while i < len(words):
            if words[i] == "+" and words[i + 1] == "PORT":
                current = {"rects": [], "at": None}
                ports.append(current)
                i += 2
            elif words[i] == "+" and words[i + 1] == "LAYER":
                if current is None:
                    current = {"rects": [], "at": None}
                    ports.append(current)
                layer, i = words[i + 2], i + 3
                while words[i] != "(":
                    i += 2
                x1, y1, x2, y2 = (int(words[j]) for j in (i + 1, i + 2, i + 5, i + 6))
                if layer == LAYER:
                    current["rects"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                i += 8
            elif words[i] == "+" and words[i + 1] == "POLYGON":
                if words[i + 2] == LAYER:
                    raise Unparsed(f"pin {name}: polygon on {LAYER}")
                i += 3
            elif words[i] == "+" and words[i + 1] in ("FIXED", "PLACED", "COVER"):
                if current is None:
                    current = {"rects": [], "at": None}
                    ports.append(current)
                current["at"] = (int(words[i + 3]), int(words[i + 4]), words[i + 6])
                i += 7
            else:
                i += 1
        for port in ports:
            if port["rects"] and port["at"] is None:
                raise Unparsed(f"pin {name}: {LAYER} shape without a placement")
            for rect in port["rects"]:
                shapes.append((place(rect, *port["at"]), name))
    return shapes


def fill_shapes(body):
    shapes = []
    for statement in statements(body):
        words = tokens(statement)
        if words[:3] == ["-", "LAYER", LAYER]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if "POLYGON" in words or len(numbers) % 4:
                raise Unparsed(f"fill: {statement.strip()[:80]}")
            for j in range(0, len(numbers), 4):
                x1, y1, x2, y2 = numbers[j:j + 4]
                shapes.append(((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "fill"))
    return shapes


# Geometry

def join(shapes):
    """Drop repeated and enclosed shapes, and join pieces of one line that meet end to end."""
    unique = {}
    for rect, net in shapes:
        unique.setdefault(rect, net)
    items = sorted(unique.items(), key=lambda item: -(item[0][2] - item[0][0]) * (item[0][3] - item[0][1]))
    kept, buckets = [], {}
    for rect, net in items:
        corner = (rect[0] // BUCKET, rect[1] // BUCKET)
        if any(o[0] <= rect[0] and o[1] <= rect[1] and o[2] >= rect[2] and o[3] >= rect[3]
               for o in buckets.get(corner, ())):
            continue
        kept.append((rect, net))
        for column in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for row in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                buckets.setdefault((column, row), []).append(rect)
    changed = True
    while changed:
        changed = False
        groups = {}
        for rect, net in kept:
            groups.setdefault(("h", rect[1], rect[3]), []).append((rect, net))
        merged = []
        for key, members in groups.items():
            members.sort()
            for rect, net in members:
                if merged and merged[-1][2] == key and merged[-1][0][2] >= rect[0]:
                    last, last_net, _ = merged[-1]
                    merged[-1] = ((last[0], last[1], max(last[2], rect[2]), last[3]), last_net, key)
                    changed = True
                else:
                    merged.append((rect, net, key))
        kept = [(rect, net) for rect, net, _ in merged]
        groups = {}
        for rect, net in kept:
            groups.setdefault(("v", rect[0], rect[2]), []).append((rect, net))
        merged = []
        for key, members in groups.items():
            members.sort(key=lambda member: member[0][1])
            for rect, net in members:
                if merged and merged[-1][2] == key and merged[-1][0][3] >= rect[1]:
                    last, last_net, _ = merged[-1]
                    merged[-1] = ((last[0], last[1], last[2], max(last[3], rect[3])), last_net, key)
                    changed = True
                else:
                    merged.append((rect, net, key))
        kept = [(rect, net) for rect, net, _ in merged]
    return kept


def facing(a, b):
    """Parallel run and spacing of two rectangles that face each other, or None."""
    over_x = min(a[2], b[2]) - max(a[0], b[0])
    over_y = min(a[3], b[3]) - max(a[1], b[1])
    if over_x > 0 and over_y < 0:
        return over_x, -over_y
    if over_y > 0 and over_x < 0:
        return over_y, -over_x
    return None


def describe(rect, net, units):
    x1, y1, x2, y2 = (value / units for value in rect)
    return f"{net} ({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=DEFAULT_DEF)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DEFAULT_LEF))
    args = parser.parse_args()

    for path in (args.def_file, args.lef):
        if not os.path.isfile(path):
            print(f"tm2: FAIL {path} not found")
            return 1

    text = open(args.def_file).read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found:
        print(f"tm2: FAIL {args.def_file} has no UNITS line")
        return 1
    units = int(found.group(1))
    vias, widths = lef_vias(args.lef, units)
    default_width = widths.get(LAYER)

    shapes = []
    try:
        def_vias(section(text, "VIAS"), vias)
        special = Wiring(vias, None, True)
        for statement in statements(section(text, "SPECIALNETS")):
            special.statement(statement)
        regular = Wiring(vias, default_width, False, rule_widths(section(text, "NONDEFAULTRULES"), LAYER))
        names = [LAYER] + [name for name, rects in vias.items() if rects]
        touching = re.compile(r"(?<!\S)(?:" + "|".join(map(re.escape, names)) + r")(?!\S)")
        for statement in statements(section(text, "NETS")):
            if touching.search(statement):
                regular.statement(statement)
        shapes = special.shapes + regular.shapes + pin_shapes(section(text, "PINS")) + fill_shapes(section(text, "FILLS"))
    except (Unparsed, IndexError, ValueError) as error:
        print(f"tm2: FAIL unparsed DEF, {error or type(error).__name__}")
        return 1

    if not shapes:
        print(f"tm2: FAIL no {LAYER} shape in {args.def_file}")
        return 1

    lines = join(shapes)
    wide, run, space = WIDE * units, RUN * units, SPACE * units
    long_lines = [(rect, net) for rect, net in lines if max(rect[2] - rect[0], rect[3] - rect[1]) > run]
    pairs, faults, closest = 0, [], None
    for index, (a, net_a) in enumerate(long_lines):
        for b, net_b in long_lines[index + 1:]:
            width_a = min(a[2] - a[0], a[3] - a[1])
            width_b = min(b[2] - b[0], b[3] - b[1])
            if max(width_a, width_b) <= wide:
                continue
            seen = facing(a, b)
            if seen is None or seen[0] <= run:
                continue
            pairs += 1
            length, gap = seen
            lower, upper = sorted([(a, net_a), (b, net_b)], key=lambda shape: (shape[0][1], shape[0][0]))
            if closest is None or gap < closest[0]:
                closest = (gap, lower, upper)
            if gap < space:
                faults.append(f"TM2.bR: {describe(*lower, units)} and {describe(*upper, units)} "
                              f"are {gap / units:.3f} um apart over {length / units:.3f} um")

    print(f"tm2: {args.def_file}")
    print(f"tm2: {len(shapes)} {LAYER} shapes, {len(lines)} after joining, {len(long_lines)} longer than {RUN:g} um")
    print(f"tm2: {pairs} pairs with a line wider than {WIDE:g} um and a parallel run over {RUN:g} um")
    if closest is None:
        print(f"tm2: FAIL no pair of {LAYER} lines falls under the rule")
        return 1
    gap, lower, upper = closest
    print(f"tm2: smallest spacing {gap / units:.3f} um, between {describe(*lower, units)} "
          f"and {describe(*upper, units)}")
    for fault in faults[:SHOWN]:
        print(f"tm2: FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"tm2: FAIL {len(faults) - SHOWN} more pairs closer than {SPACE:g} um")
    if faults:
        return 1
    print(f"tm2: PASS every such pair is at least {SPACE:g} um apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
