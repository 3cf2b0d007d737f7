#!/usr/bin/env python3
"""Current of every supply segment and via against the kit's DC limits: em_check.py --def DEF --ir DIR --out DIR"""

import argparse
import bisect
import csv
import hashlib
import json
import math
import re
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

# DC limits of the SG13G2 Process Specification, section Maximum Current
# Densities, for a lifetime of 11 years at 105 C. The kit gives no derating
# to the slow corner's 125 C, so none is applied. A wire takes its density
# times its width, and a narrow wire the fixed current of its width range:
# layer: (mA per um, narrow from um, narrow to um, narrow mA)
WIRE_LIMITS = {
    "Metal1": (1.0, 0.16, 0.36, 0.36),
    "Metal2": (2.0, 0.20, 0.30, 0.60),
    "Metal3": (2.0, 0.20, 0.30, 0.60),
    "Metal4": (2.0, 0.20, 0.30, 0.60),
    "Metal5": (2.0, 0.20, 0.30, 0.60),
    "TopMetal1": (15.0, None, None, None),
    "TopMetal2": (16.0, None, None, None),
}
# mA per contact or via
CUT_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
LIMIT_SOURCE = "SG13G2 Process Specification, section Maximum Current Densities"
LIMIT_LIFETIME = "11 years at 105 C, not derated to the slow corner's 125 C (the kit gives no derating)"

# metal stack, bottom up: the cut layer between two routing layers
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
CUT_BETWEEN = {(STACK[i - 1], STACK[i + 1]): STACK[i] for i in range(1, len(STACK) - 1, 2)}
CUT_LAYERS = set(CUT_BETWEEN.values()) | {"Cont"}
ROUTING_LAYERS = set(STACK[0::2])

# the kit's corners
CORNER_VOLTS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}

# Index buckets in um. Rails and cell pins are many and short, straps few and long.
BUCKET_UM = {"Metal1": 6.0, "TopMetal1": 40.0, "TopMetal2": 40.0}
BUCKET_DEFAULT_UM = 12.0

SHOWN = 10
AMBIGUITY = 1.0


class Fault(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{what} {path} missing")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def wire_limit(layer, width_um):
    """Limit in mA of a wire of this width, or None below the range the limits cover."""
    density, narrow_from, narrow_to, narrow_ma = WIRE_LIMITS[layer]
    if narrow_from is None:
        return density * width_um
    if width_um < narrow_from - 1e-9:
        return None
    if width_um <= narrow_to + 1e-9:
        return narrow_ma
    return density * width_um


# geometry

def transform_rect(rect, orient, size, place, name):
    """A macro's rect (x0, y0, x1, y1) in the parent, for the DEF orientations that keep rows level."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    else:
        raise Fault(f"{name}: orientation {orient} is not handled")
    return (box[0] + place[0], box[1] + place[1], box[2] + place[0], box[3] + place[1])


def orient_offset(rect, orient, name):
    """A pin's rect about its own origin."""
    x0, y0, x1, y1 = rect
    if orient == "N":
        return rect
    if orient == "S":
        return (-x1, -y1, -x0, -y0)
    if orient == "FN":
        return (-x1, y0, -x0, y1)
    if orient == "FS":
        return (x0, -y1, x1, -y0)
    raise Fault(f"{name}: orientation {orient} is not handled")


def point_rect_distance(x, y, rect):
    dx = max(rect[0] - x, 0, x - rect[2])
    dy = max(rect[1] - y, 0, y - rect[3])
    return math.hypot(dx, dy)


def clip(p0, p1, rect):
    """Parameter range (t0, t1) of the segment p0-p1 that lies in the closed rect, or None."""
    t0, t1 = 0.0, 1.0
    for axis in (0, 1):
        start, delta = p0[axis], p1[axis] - p0[axis]
        low, high = rect[axis], rect[axis + 2]
        if delta == 0:
            if start < low or start > high:
                return None
            continue
        a, b = (low - start) / delta, (high - start) / delta
        if a > b:
            a, b = b, a
        t0, t1 = max(t0, a), min(t1, b)
        if t0 > t1:
            return None
    return t0, t1


# LEF

def read_lef(path, macros, vias):
    """Macros (size, origin, class, pins by name with their rects by layer) and vias of a LEF."""
    lines = need(path, "LEF").read_text().splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or words[0] in ("LAYER", "VIARULE", "SITE") and len(words) > 1:
            end = ["END", words[0] if words[0] == "PROPERTYDEFINITIONS" else words[1]]
            while index < len(lines) and lines[index].split()[:2] != end:
                index += 1
            index += 1
            continue
        if words[0] == "MACRO" and len(words) > 1:
            name = words[1]
            macro = {"name": name, "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "lef": str(path)}
            pin = None
            layer = None
            while index < len(lines):
                words = lines[index].replace(";", " ; ").split()
                index += 1
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    break
                if pin is None:
                    if words[0] == "CLASS":
                        macro["class"] = words[1]
                    elif words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
                    elif words[0] == "PIN":
                        pin = {"name": words[1], "use": None, "rects": []}
                        layer = None
                    elif words[0] == "OBS":
                        while index < len(lines) and lines[index].split()[:1] != ["END"]:
                            index += 1
                        index += 1
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [float(value) for value in words[1:] if value not in (";", "MASK")][-4:]
                    pin["rects"].append((layer, tuple(values)))
                elif words[0] in ("POLYGON", "VIA") and pin["use"] in ("POWER", "GROUND"):
                    raise Fault(f"{path}: {words[0]} in supply pin {pin['name']} of {name} is not handled")
            if macro["size"] is None:
                raise Fault(f"{path}: macro {name} has no SIZE")
            macros[name] = macro
        elif words[0] == "VIA" and len(words) > 1:
            name = words[1]
            body = []
            while index < len(lines):
                text = lines[index]
                index += 1
                if text.split()[:2] == ["END", name]:
                    break
                body.append(text)
            vias[name] = lef_via(name, " ".join(body), path)


def lef_via(name, text, path):
    statements = [part.split() for part in text.split(";") if part.split()]
    keys = {words[0] for words in statements}
    if "VIARULE" in keys:
        values = {words[0]: words[1:] for words in statements}
        return generated_via(name, values, f"{path}")
    rects = defaultdict(list)
    layer = None
    for words in statements:
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            rects[layer].append(tuple(values))
        elif words[0] == "POLYGON":
            raise Fault(f"{path}: via {name} has a polygon, which is not handled")
    return fixed_via(name, rects, f"{path}")


def generated_via(name, values, where):
    """A via of a via rule, in um: cut array centered on its origin, enclosures on both metals."""
    if "PATTERN" in values:
        raise Fault(f"{where}: via {name} has a cut PATTERN, which is not handled")
    try:
        cut_x, cut_y = (float(value) for value in values["CUTSIZE"][:2])
        bottom, cut, top = values["LAYERS"][:3]
        space_x, space_y = (float(value) for value in values["CUTSPACING"][:2])
        enclosure = [float(value) for value in values["ENCLOSURE"][:4]]
        rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"])[:2])
        origin = [float(value) for value in values.get("ORIGIN", ["0", "0"])[:2]]
        offset = [float(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    except (KeyError, ValueError) as error:
        raise Fault(f"{where}: can't read via {name}: {error}")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    array = (origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2)

    def grown(dx, dy, ox, oy):
        return (array[0] - dx + ox, array[1] - dy + oy, array[2] + dx + ox, array[3] + dy + oy)

    rects = {cut: [array],
             bottom: [grown(enclosure[0], enclosure[1], offset[0], offset[1])],
             top: [grown(enclosure[2], enclosure[3], offset[2], offset[3])]}
    return check_via(name, rects, rows * columns, where, f"{rows} x {columns}")


def fixed_via(name, rects, where):
    cuts = [layer for layer in rects if layer in CUT_LAYERS]
    if len(cuts) != 1:
        raise Fault(f"{where}: via {name} has {len(cuts)} cut layers")
    boxes = rects[cuts[0]]
    array = (min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes))
    merged = dict(rects)
    merged[cuts[0]] = [array]
    return check_via(name, merged, len(boxes), where, f"{len(boxes)} cuts")


def check_via(name, rects, cuts, where, shape):
    layers = set(rects)
    cut = [layer for layer in layers if layer in CUT_LAYERS]
    metals = sorted((layer for layer in layers if layer in ROUTING_LAYERS), key=STACK.index)
    unknown = layers - CUT_LAYERS - ROUTING_LAYERS
    if unknown:
        raise Fault(f"{where}: via {name} is on layers {', '.join(sorted(unknown))}, which the limits do not name")
    if len(cut) != 1 or len(metals) != 2 or CUT_BETWEEN.get(tuple(metals)) != cut[0]:
        raise Fault(f"{where}: via {name} does not join two adjacent metals through one cut layer")
    return {"name": name, "cut": cut[0], "cuts": cuts, "rects": rects, "shape": shape}


# DEF

def def_sections(path):
    """The DEF's sections that the check reads, as text."""
    wanted = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
    sections = {}
    header = []
    current = None
    body = []
    with open(need(path, "DEF")) as stream:
        for line in stream:
            words = line.split()
            if current is None:
                if words and words[0] in wanted:
                    current = words[0]
                    body = []
                elif words and words[0] in ("UNITS", "DESIGN", "DIEAREA"):
                    header.append(line)
                continue
            if words[:2] == ["END", current]:
                sections[current] = "".join(body)
                current = None
            else:
                body.append(line)
    if current is not None:
        raise Fault(f"{path}: section {current} has no END")
    text = "".join(header)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design = re.search(r"DESIGN (\S+)", text)
    if not units or not design:
        raise Fault(f"{path}: no UNITS or DESIGN line")
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in sections:
            raise Fault(f"{path}: no {name} section")
    return design.group(1), int(units.group(1)), sections


def statements(text):
    for part in text.split(";"):
        words = part.split()
        if words and words[0] == "-":
            yield words


def read_def_vias(text, dbu, path):
    vias = {}
    for words in statements(text):
        name = words[1]
        values = {}
        key = None
        rects = defaultdict(list)
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1]
                index += 2
                if key == "RECT":
                    layer = words[index]
                    index += 1
                    if words[index] == "+" and words[index + 1] == "MASK":
                        index += 3
                    numbers = [int(value) for value in words[index:index + 8] if value not in "()"][:4]
                    rects[layer].append((min(numbers[0], numbers[2]) / dbu, min(numbers[1], numbers[3]) / dbu,
                                         max(numbers[0], numbers[2]) / dbu, max(numbers[1], numbers[3]) / dbu))
                    index += 8
                elif key == "POLYGON":
                    raise Fault(f"{path}: via {name} has a polygon, which is not handled")
                else:
                    values[key] = []
                continue
            if key is not None and key != "RECT":
                values[key].append(word)
            index += 1
        if "VIARULE" in values:
            converted = dict(values)
            for field in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                if field in converted:
                    converted[field] = [str(int(value) / dbu) for value in converted[field]]
            vias[name] = generated_via(name, converted, f"{path}")
        else:
            vias[name] = fixed_via(name, rects, f"{path}")
    return vias


def read_components(text, path):
    components = {}
    for words in statements(text):
        name, macro = words[1].replace("\\", ""), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        components[name] = {"name": name, "macro": macro, "place": place}
    return components


def read_pins(text, nets, dbu, path):
    """Supply ports of the block, as rects by net."""
    shapes = []
    for words in statements(text or ""):
        if "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if net not in nets:
            continue
        pending = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            index += 2
            if key == "PORT":
                pending = []
            elif key == "LAYER":
                layer = words[index]
                index += 1
                while words[index] == "+" and words[index + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 3
                numbers = [int(value) for value in words[index:index + 8] if value not in "()"][:4]
                pending.append((layer, tuple(numbers)))
                index += 8
            elif key in ("POLYGON", "VIA"):
                raise Fault(f"{path}: pin {words[1]} has a {key}, which is not handled")
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 4]
                for layer, rect in pending:
                    x0, y0, x1, y1 = orient_offset(rect, orient, f"pin {words[1]}")
                    shapes.append((net, layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)),
                                   ("port", words[1])))
                pending = []
                index += 5
        if pending:
            raise Fault(f"{path}: pin {words[1]} of net {net} is not placed")
    return shapes


def read_special_nets(text, vias, dbu, path):
    """Supply nets: their wire rects and their vias."""
    nets = {}
    for words in statements(text):
        name = words[1]
        net = {"name": name, "use": None, "pins": set(), "instance_pins": set(), "wires": [], "vias": []}
        nets[name] = net
        index = 2
        while index < len(words) and words[index] == "(":
            instance, pin = words[index + 1], words[index + 2]
            if instance == "*":
                net["pins"].add(pin)
            elif instance != "PIN":
                net["instance_pins"].add((instance.replace("\\", ""), pin))
            index += 4
        while index < len(words):
            if words[index] != "+":
                raise Fault(f"{path}: net {name}: can't read '{' '.join(words[index:index + 8])}'")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = read_wiring(words, index, net, vias, path)
            elif key == "USE":
                net["use"] = words[index]
                index += 1
            elif key == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                numbers = [int(value) for value in words[index:index + 8] if value not in "()"][:4]
                net["wires"].append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                             max(numbers[0], numbers[2]), max(numbers[1], numbers[3])), "RECT"))
                index += 8
            elif key in ("POLYGON", "VIA"):
                raise Fault(f"{path}: net {name} has a {key} shape, which is not handled")
            else:
                while index < len(words) and words[index] != "+":
                    index += 1
    return nets


def read_wiring(words, index, net, vias, path):
    """One ROUTED statement with its NEW paths; returns the index after it."""
    while True:
        layer, width = words[index], int(words[index + 1])
        index += 2
        shape = "PATH"
        while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            elif words[index + 1] == "STYLE":
                raise Fault(f"{path}: net {net['name']} has a wire STYLE, which is not handled")
            index += 3
        points = []
        while index < len(words) and words[index] not in ("NEW", "+"):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                previous = points[-1] if points else (None, None)
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if x is None or y is None:
                    raise Fault(f"{path}: net {net['name']} starts a path with '*'")
                end = words.index(")", index)
                if end - index not in (3, 4):
                    raise Fault(f"{path}: net {net['name']}: can't read '{' '.join(words[index:end + 1])}'")
                points.append((x, y))
                index = end + 1
            elif words[index] == "MASK":
                index += 2
            else:
                via_name = words[index]
                index += 1
                if via_name not in vias:
                    raise Fault(f"{path}: net {net['name']} places via {via_name}, "
                                "which no VIAS section or LEF defines")
                if index < len(words) and words[index] == "DO":
                    raise Fault(f"{path}: net {net['name']} places via {via_name} as an array (DO), "
                                "which is not handled")
                net["vias"].append((via_name, points[-1]))
        for start, end in zip(points, points[1:]):
            if start[0] != end[0] and start[1] != end[1]:
                raise Fault(f"{path}: net {net['name']} has a diagonal wire on {layer}")
            half = width // 2
            if start[1] == end[1]:
                rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
            else:
                rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
            net["wires"].append((layer, rect, shape))
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


# shapes of the supply nets

class ShapeIndex:
    """Rects of one net on one layer in buckets, each with its owner."""

    def __init__(self, layer, dbu):
        self.step = round(BUCKET_UM.get(layer, BUCKET_DEFAULT_UM) * dbu)
        self.rects = []
        self.owners = []
        self.buckets = defaultdict(list)

    def add(self, rect, owner):
        number = len(self.rects)
        self.rects.append(rect)
        self.owners.append(owner)
        step = self.step
        for i in range(rect[0] // step, rect[2] // step + 1):
            for j in range(rect[1] // step, rect[3] // step + 1):
                self.buckets[(i, j)].append(number)

    def near(self, x0, y0, x1, y1):
        step = self.step
        found = set()
        for i in range(min(x0, x1) // step, max(x0, x1) // step + 1):
            for j in range(min(y0, y1) // step, max(y0, y1) // step + 1):
                found.update(self.buckets.get((i, j), ()))
        return found


def segment_width(index, p0, p1):
    """Narrowest metal across the segment and its owners there, or None where part of it lies on no shape."""
    along_x = abs(p1[0] - p0[0]) > abs(p1[1] - p0[1])
    candidates = []
    for number in index.near(p0[0], p0[1], p1[0], p1[1]):
        span = clip(p0, p1, index.rects[number])
        if span is not None:
            candidates.append((span, number))
    if not candidates:
        return None, None
    cuts = sorted({0.0, 1.0} | {value for span, _ in candidates for value in span if 0.0 < value < 1.0})
    narrowest = None
    owners = None
    for start, end in zip(cuts, cuts[1:]):
        middle = (start + end) / 2
        low = high = None
        here = []
        for span, number in candidates:
            if span[0] - 1e-9 <= middle <= span[1] + 1e-9:
                rect = index.rects[number]
                a, b = (rect[1], rect[3]) if along_x else (rect[0], rect[2])
                low = a if low is None else min(low, a)
                high = b if high is None else max(high, b)
                here.append(number)
        if not here:
            return None, None
        width = high - low
        if narrowest is None or width < narrowest:
            narrowest = width
            owners = here
    return narrowest, owners


# inputs of the sign-off run

def read_currents(path):
    rows = []
    with open(need(path, "current file")) as stream:
        table = csv.reader(stream)
        header = next(table, None)
        if header is None or [field.strip() for field in header[:7]] != [
                "Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                "Node1 Y location", "Current"]:
            raise Fault(f"{path}: not a current file of the power check (header {header})")
        for number, fields in enumerate(table, start=2):
            if len(fields) != 7:
                raise Fault(f"{path} line {number}: {len(fields)} fields, not 7")
            try:
                rows.append((fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                             float(fields[5]), float(fields[6])))
            except ValueError:
                raise Fault(f"{path} line {number}: can't read '{','.join(fields)}'")
    if not rows:
        raise Fault(f"{path} holds no segment")
    return rows


def read_terminals(path):
    """Instance supply terminals and their nodes, from the power check's voltage file."""
    terminals = []
    with open(need(path, "voltage file")) as stream:
        table = csv.DictReader(stream)
        for field in ("Instance", "Terminal", "Layer", "X location", "Y location"):
            if field not in (table.fieldnames or []):
                raise Fault(f"{path}: no column {field}")
        for row in table:
            terminals.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"])))
    return terminals


def read_report(path):
    """Power, corner and inputs of the sign-off run."""
    try:
        report = json.loads(need(path, "sign-off report").read_text())
        power_mw = float(report["figures"]["power_mw"]["value"]) if isinstance(report["figures"]["power_mw"], dict) \
            else float(report["figures"]["power_mw"])
        items = report["checks"]["power"]["items"]
    except (KeyError, TypeError, ValueError) as error:
        raise Fault(f"{path}: no workload power ({error})")
    corner = None
    for item in items:
        match = re.search(r"corner (\S+)", item.get("text", "")) if item.get("name") == "total" else None
        if match:
            corner = match.group(1).rstrip(",")
    volts = re.search(r"_(\d+)p(\d+)V", corner or "")
    if not volts:
        raise Fault(f"{path}: the power check names no corner with its supply")
    supply = float(f"{volts.group(1)}.{volts.group(2)}")
    names = [name for name, value in CORNER_VOLTS.items() if abs(value - supply) < 1e-6]
    if len(names) != 1:
        raise Fault(f"{path}: corner {corner} at {supply} V is none of the kit's corners")
    return {"power_mw": power_mw, "corner": corner, "corner_key": names[0], "volts": supply,
            "inputs": report.get("inputs", {})}


def read_corner_power(path):
    """Workload power of each block at each corner: the hand-off check's power.csv or the figures' record."""
    path = need(path, "corner power file")
    figures = {}
    if path.suffix == ".json":
        try:
            record = json.loads(path.read_text())["figures"]
        except (ValueError, KeyError) as error:
            raise Fault(f"{path}: no figures ({error})")
        for key, entry in record.items():
            match = re.fullmatch(r"views_power\.(\w+)\.(slow|typ|fast)\.reference_mw", key)
            if match:
                figures[(match.group(1), match.group(2))] = float(entry["value"])
    else:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                try:
                    figures[(row["block"], row["corner"])] = float(row["reference_mw"])
                except (KeyError, ValueError):
                    raise Fault(f"{path}: can't read row {row}")
    if not figures:
        raise Fault(f"{path} holds no power by block and corner")
    return figures


def read_feeds(path, nets, dbu):
    try:
        power = tomllib.loads(need(path, "feed points").read_text())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Fault(f"{path}: no power.sources ({error})")
    feeds = {}
    for net in nets:
        if net not in power or not power[net]:
            raise Fault(f"{path}: no feed points of {net}")
        feeds[net] = [(layer, round(x * dbu), round(y * dbu)) for layer, x, y in power[net]]
    return feeds


def read_instance_power(path, pattern=None):
    """Instance power in W from a power table: the sign-off's (total_w) or a test mode's (three parts)."""
    power = defaultdict(float)
    with open(need(path, "power table")) as stream:
        table = csv.DictReader(stream, delimiter="\t")
        fields = table.fieldnames or []
        for row in table:
            name = row.get("instance", "").replace("\\", "")
            try:
                if "total_w" in fields:
                    value = float(row["total_w"])
                else:
                    value = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
            except (KeyError, TypeError, ValueError):
                raise Fault(f"{path}: can't read the power of '{name}'")
            if pattern is not None:
                match = re.fullmatch(pattern, name)
                if not match:
                    continue
                copy, name = match.group(1), match.group(2)
                power[(copy, name)] += value
            else:
                power[name] += value
    if not power:
        raise Fault(f"{path} holds no instance" + (f" matching {pattern}" if pattern else ""))
    return power


# the check

class Grid:
    def __init__(self, arguments):
        self.arguments = arguments
        macros, lef_vias = {}, {}
        for path in arguments.lef:
            read_lef(path, macros, lef_vias)
        self.macros = macros
        self.design, self.dbu, sections = def_sections(arguments.def_file)
        self.vias = dict(lef_vias)
        self.vias.update(read_def_vias(sections.get("VIAS", ""), self.dbu, arguments.def_file))
        self.components = read_components(sections["COMPONENTS"], arguments.def_file)
        special = read_special_nets(sections["SPECIALNETS"], self.vias, self.dbu, arguments.def_file)
        self.nets = {name: net for name, net in special.items() if net["use"] in ("POWER", "GROUND")}
        if not self.nets:
            raise Fault(f"{arguments.def_file}: no supply net in SPECIALNETS")
        ports = read_pins(sections.get("PINS"), self.nets, self.dbu, arguments.def_file)
        self.index = {}
        self.via_places = {}
        for name, net in self.nets.items():
            for layer, rect, shape in net["wires"]:
                self.add_shape(name, layer, rect, ("wire", shape))
            places = defaultdict(list)
            for via_name, (x, y) in net["vias"]:
                via = self.vias[via_name]
                for layer, rects in via["rects"].items():
                    for rect in rects:
                        placed = (round(rect[0] * self.dbu) + x, round(rect[1] * self.dbu) + y,
                                  round(rect[2] * self.dbu) + x, round(rect[3] * self.dbu) + y)
                        if layer == via["cut"]:
                            places[layer].append({"via": via_name, "cuts": via["cuts"], "box": placed,
                                                  "center": (x, y), "rows": [], "current": 0.0})
                        else:
                            self.add_shape(name, layer, placed, ("via", via_name))
            self.via_places[name] = places
        for net, layer, rect, owner in ports:
            self.add_shape(net, layer, rect, owner)
        self.macro_instances = []
        self.instance_boxes = {}
        for component in self.components.values():
            self.add_instance(component)
        self.via_index = {}
        for net, places in self.via_places.items():
            for cut, entries in places.items():
                index = ShapeIndex(cut, self.dbu)
                for number, entry in enumerate(entries):
                    index.add(entry["box"], number)
                self.via_index[(net, cut)] = index

    def add_shape(self, net, layer, rect, owner):
        if layer not in ROUTING_LAYERS:
            raise Fault(f"net {net} has a shape on {layer}, which the limits do not name")
        if (net, layer) not in self.index:
            self.index[(net, layer)] = ShapeIndex(layer, self.dbu)
        self.index[(net, layer)].add(rect, owner)

    def add_instance(self, component):
        macro = self.macros.get(component["macro"])
        if macro is None:
            raise Fault(f"{self.arguments.def_file}: instance {component['name']} is a {component['macro']}, "
                        "which no LEF given defines, so its supply pins are unknown")
        if component["place"] is None:
            return
        x, y, orient = component["place"]
        dbu = self.dbu
        size = (round(macro["size"][0] * dbu), round(macro["size"][1] * dbu))
        ox, oy = macro["origin"]
        box = transform_rect((0, 0, size[0], size[1]), orient, size, (x, y), component["name"])
        self.instance_boxes[component["name"]] = box
        if macro["class"] == "BLOCK":
            self.macro_instances.append(component["name"])
        for net_name, net in self.nets.items():
            for pin_name, pin in macro["pins"].items():
                if pin_name not in net["pins"] and (component["name"], pin_name) not in net["instance_pins"]:
                    continue
                for layer, rect in pin["rects"]:
                    local = (round((rect[0] + ox) * dbu), round((rect[1] + oy) * dbu),
                             round((rect[2] + ox) * dbu), round((rect[3] + oy) * dbu))
                    placed = transform_rect(local, orient, size, (x, y), component["name"])
                    self.add_shape(net_name, layer, placed, ("pin", component["name"], pin_name))


def via_cut(layer0, layer1):
    return CUT_BETWEEN.get((layer0, layer1)) or CUT_BETWEEN.get((layer1, layer0))


def match_rows(grid, net, rows, reach, faults):
    """Wire elements of a net's segments, and each via segment onto the via it crosses."""
    dbu = grid.dbu
    wires = []
    unmatched = []
    ambiguous = []
    span = round(reach * dbu)
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, current = row
        p0 = (round(x0 * dbu), round(y0 * dbu))
        p1 = (round(x1 * dbu), round(y1 * dbu))
        where = f"{net} {layer0} ({x0:.3f}, {y0:.3f})" + \
            (f" to ({x1:.3f}, {y1:.3f})" if layer0 == layer1 else f" to {layer1} ({x1:.3f}, {y1:.3f})")
        for layer in (layer0, layer1):
            if layer not in ROUTING_LAYERS:
                raise Fault(f"{where}: layer {layer} is none that the limits name")
        if layer0 == layer1:
            index = grid.index.get((net, layer0))
            width, owners = segment_width(index, p0, p1) if index else (None, None)
            if width is None:
                unmatched.append(f"{where}: no {layer0} shape of {net} holds the segment")
                continue
            width_um = width / dbu
            limit = wire_limit(layer0, width_um)
            if limit is None:
                faults.append(f"{where}: {width_um:.3f} um wide, narrower than the {layer0} limits cover")
                continue
            owner = [index.owners[number] for number in owners]
            pins = [item[1] for item in owner if item[0] == "pin"]
            wires.append({"net": net, "kind": "wire", "layer": layer0, "type": layer0, "where": where,
                          "current": current, "width": width_um, "limit": limit,
                          "pin": pins[0] if pins else None,
                          "rail": ("wire", "FOLLOWPIN") in owner, "points": (p0, p1),
                          "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})
            continue
        cut = via_cut(layer0, layer1)
        if cut is None:
            raise Fault(f"{where}: no cut layer joins {layer0} and {layer1}")
        index = grid.via_index.get((net, cut))
        found = []
        if index is not None:
            places = grid.via_places[net][cut]
            for number in index.near(min(p0[0], p1[0]) - span, min(p0[1], p1[1]) - span,
                                     max(p0[0], p1[0]) + span, max(p0[1], p1[1]) + span):
                box = places[number]["box"]
                near, far = sorted((point_rect_distance(*p0, box), point_rect_distance(*p1, box)))
                if near <= span:
                    found.append(((near, far), number))
        if not found:
            unmatched.append(f"{where}: no {cut} via of {net} within {reach:g} um")
            continue
        found.sort()
        if len(found) > 1 and found[1][0][0] - found[0][0][0] < AMBIGUITY * dbu:
            ambiguous.append(f"{where}: {cut} vias at {found[0][0][0] / dbu:.2f} and {found[1][0][0] / dbu:.2f} um")
            continue
        place = grid.via_places[net][cut][found[0][1]]
        place["rows"].append(row)
        place["current"] += current
    for kind, items in (("match no shape", unmatched), ("lie between two vias", ambiguous)):
        faults.extend(items[:SHOWN])
        if len(items) > SHOWN:
            faults.append(f"{net}: {len(items)} segments in all {kind}")
    return wires


def via_elements(grid, net, faults):
    """A via element for each via of the DEF: its segments' current over its cuts."""
    dbu = grid.dbu
    elements = []
    idle = []
    for cut, places in grid.via_places[net].items():
        for place in places:
            x, y = place["center"][0] / dbu, place["center"][1] / dbu
            where = f"{net} {place['via']} ({x:.3f}, {y:.3f})"
            if not place["rows"]:
                idle.append(where)
                continue
            if len(place["rows"]) > place["cuts"]:
                faults.append(f"{where}: {len(place['rows'])} segments for {place['cuts']} cuts")
            elements.append({"net": net, "kind": "via", "layer": cut, "type": place["via"], "where": where,
                             "current": place["current"], "cuts": place["cuts"], "segments": len(place["rows"]),
                             "limit": CUT_LIMITS[cut] * place["cuts"], "x": x, "y": y,
                             "center": place["center"], "via": place["via"]})
    faults.extend(f"{where}: no segment of the current file crosses this via" for where in idle[:SHOWN])
    if len(idle) > SHOWN:
        faults.append(f"{net}: {len(idle)} vias in all have no segment")
    return elements


def corner_scale(grid, report, figures, blocks):
    """Corner of the most current, and the factor on the typical currents: the largest of the level's parts."""
    design = grid.design
    counts = {block: sum(1 for item in grid.components.values() if item["macro"] == block) for block in blocks}
    for block, count in counts.items():
        if count == 0:
            raise Fault(f"{design} places no {block}")
    parts = {}
    for corner in CORNER_VOLTS:
        if (design, corner) not in figures:
            raise Fault(f"the corner power file has no {design} at {corner}")
        rest = figures[(design, corner)]
        for block, count in counts.items():
            if (block, corner) not in figures:
                raise Fault(f"the corner power file has no {block} at {corner}")
            parts.setdefault(f"each of {count} {block}", {})[corner] = figures[(block, corner)]
            rest -= count * figures[(block, corner)]
        if rest <= 0:
            raise Fault(f"{design} at {corner}: its blocks take all of its {figures[(design, corner)]} mW")
        parts.setdefault("own cells and macros" if counts else "whole level", {})[corner] = rest
    totals = {corner: figures[(design, corner)] / volts for corner, volts in CORNER_VOLTS.items()}
    corner = max(totals, key=totals.get)
    ratios = {part: (power[corner] / CORNER_VOLTS[corner]) / (power["typ"] / CORNER_VOLTS["typ"])
              for part, power in parts.items()}
    return {"corner": corner, "volts": CORNER_VOLTS[corner], "totals_ma": totals,
            "power_mw": {name: figures[(design, name)] for name in CORNER_VOLTS}, "parts": parts,
            "ratios": ratios, "factor": max(ratios.values()), "level_ratio": totals[corner] / totals["typ"],
            "figures_vs_run_pct": (figures[(design, report["corner_key"])] / report["power_mw"] - 1) * 100}


def feed_points(grid, net, rows, wires, feeds, reach, faults):
    """Current into each feed point: the segments that leave its node.

    A feed point is held at the supply, so no current flows into its node
    from the grid, and the segments at the node carry exactly what it feeds.
    The solver may have merged the point into a node close by on the same
    wire, which then stands for it."""
    dbu = grid.dbu
    at_node = defaultdict(float)
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        at_node[(layer0, round(x0 * dbu), round(y0 * dbu))] += current
        at_node[(layer1, round(x1 * dbu), round(y1 * dbu))] += current
    nodes = {}
    for layer, x, y in at_node:
        if layer not in nodes:
            nodes[layer] = ShapeIndex(layer, dbu)
        nodes[layer].add((x, y, x, y), (layer, x, y))
    worst = {}
    for element in wires:
        for point in element["points"]:
            key = (element["layer"], *point)
            if key not in worst or use_of(element) > use_of(worst[key]):
                worst[key] = element
    points = []
    taken = {}
    span = round(reach * dbu)
    for layer, x, y in feeds[net]:
        index = nodes.get(layer)
        found = sorted((math.hypot(key[1] - x, key[2] - y), key) for key in
                       (index.owners[number] for number in index.near(x - span, y - span, x + span, y + span))
                       if abs(key[1] - x) <= span and abs(key[2] - y) <= span) if index else []
        where = f"{net} feed point {layer} ({x / dbu:.3f}, {y / dbu:.3f})"
        if not found:
            faults.append(f"{where} has no node of the current file within {reach:g} um")
            continue
        key = found[0][1]
        point = {"net": net, "layer": layer, "x": x / dbu, "y": y / dbu, "node": (key[1] / dbu, key[2] / dbu),
                 "current": 0.0 if key in taken else at_node[key], "shared": taken.get(key),
                 "segment": worst.get(key)}
        taken.setdefault(key, f"{x / dbu:.3f}, {y / dbu:.3f}")
        points.append(point)
    return points


def instance_summaries(grid, nets, blocks):
    """For each macro and block instance: the vias onto its supply pins and its pin segments."""
    summaries = []
    for name in grid.macro_instances:
        macro = grid.macros[grid.components[name]["macro"]]
        pin_layers = {layer for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")
                      for layer, _ in pin["rects"]}
        box = grid.instance_boxes[name]
        entry = {"instance": name, "macro": macro["name"], "block": macro["name"] in blocks,
                 "pin_layers": sorted(pin_layers, key=STACK.index), "nets": {}}
        for net, data in nets.items():
            vias = [element for element in data["vias"]
                    if box[0] <= element["center"][0] <= box[2] and box[1] <= element["center"][1] <= box[3]
                    and set(grid.vias[element["via"]]["rects"]) & pin_layers]
            pins = [element for element in data["wires"] if element["pin"] == name]
            entry["nets"][net] = {"vias": len(vias), "current": sum(element["current"] for element in vias),
                                  "worst_via": max(vias, key=use_of, default=None),
                                  "worst_pin": max(pins, key=use_of, default=None), "pin_segments": len(pins)}
        summaries.append(entry)
    return summaries


def rail_stack_centers(grid, net):
    """Centers of the Via1 cuts on the cell rails, where each stack up from a rail stands."""
    index = grid.index.get((net, "Metal1"))
    if index is None:
        return set()
    centers = set()
    for place in grid.via_places[net].get("Via1", []):
        x, y = place["center"]
        for number in index.near(x, y, x, y):
            rect = index.rects[number]
            if index.owners[number] == ("wire", "FOLLOWPIN") and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                centers.add((x, y))
                break
    return centers


def use_of(element):
    return element["current"] * 1e3 / element["limit"]


# test modes

def rail_stretches(grid, net, terminals):
    """Rails of a net, each cut into stretches by the stacks up from it, and the cells that each stretch feeds."""
    index = grid.index.get((net, "Metal1"))
    rails = []
    if index is None:
        return {"rails": rails, "rows": {}, "centers": [], "stacks": {}, "height": None, "loose": [], "unknown": []}
    for number, owner in enumerate(index.owners):
        if owner == ("wire", "FOLLOWPIN"):
            rails.append({"box": index.rects[number], "stacks": [], "cells": defaultdict(list)})
    rows = defaultdict(list)
    for number, rail in enumerate(rails):
        rows[(rail["box"][1] + rail["box"][3]) // 2].append(number)
    centers = sorted(rows)
    stacks = {}
    for place in grid.via_places[net].get("Via1", []):
        x, y = place["center"]
        for number in rows.get(y, []):
            if rails[number]["box"][0] <= x <= rails[number]["box"][2]:
                rails[number]["stacks"].append(x)
    for number, rail in enumerate(rails):
        rail["stacks"].sort()
        y = (rail["box"][1] + rail["box"][3]) // 2
        for position, x in enumerate(rail["stacks"]):
            stacks[(x, y)] = (number, position)
    height = min((b - a for a, b in zip(centers, centers[1:])), default=None)
    layout = {"rails": rails, "rows": rows, "centers": centers, "stacks": stacks, "height": height,
              "loose": [], "unknown": []}
    for instance, x, y in terminals:
        if instance not in grid.components:
            layout["unknown"].append(instance)
            continue
        if grid.macros[grid.components[instance]["macro"]]["class"] == "BLOCK":
            continue
        found = find_stretch(layout, round(x * grid.dbu), round(y * grid.dbu))
        if found is None:
            layout["loose"].append(instance)
        else:
            rails[found[0]]["cells"][found[1]].append(instance)
    return layout


def find_stretch(layout, x, y):
    """Rail and stretch of a point within a row of a rail."""
    centers = layout["centers"]
    spot = bisect.bisect_left(centers, y)
    best = None
    for center in centers[max(0, spot - 1):spot + 1]:
        if layout["height"] is not None and abs(center - y) > layout["height"]:
            continue
        for number in layout["rows"][center]:
            box = layout["rails"][number]["box"]
            if box[0] <= x <= box[2] and (best is None or abs(center - y) < best[0]):
                best = (abs(center - y), number)
    if best is None:
        return None
    rail = layout["rails"][best[1]]
    return best[1], bisect.bisect_left(rail["stacks"], x)


def stretch_bound(layout, element, power, volts):
    """Most current that a rail element can carry in a mode: its stretch's cells, or both stretches of a stack."""
    if element["kind"] == "via":
        if not element.get("stack"):
            return None
        spot = layout["stacks"].get(element["center"])
        if spot is None:
            return None
        cells = layout["rails"][spot[0]]["cells"]
        members = cells.get(spot[1], []) + cells.get(spot[1] + 1, [])
    else:
        if element["layer"] != "Metal1":
            return None
        (x0, y0), (x1, y1) = element["points"]
        spot = find_stretch(layout, (x0 + x1) // 2, (y0 + y1) // 2)
        if spot is None:
            return None
        members = layout["rails"][spot[0]]["cells"].get(spot[1], [])
    return sum(power.get(name, 0.0) for name in members) / volts


def mode_groups(grid, report, figures, blocks, workload, mode, copies):
    """Workload and mode power of each group of loads (macro, block or own cells), in W, and the largest ratio."""
    groups = {}
    if copies:
        total = sum(workload.values())
        per_copy = defaultdict(float)
        for (copy, _), value in mode.items():
            per_copy[copy] += value
        for copy, value in per_copy.items():
            groups[copy] = (total, value)
    else:
        taken_workload = taken_mode = 0.0
        for name in grid.macro_instances:
            macro = grid.components[name]["macro"]
            if macro in blocks:
                spent = figures[(macro, report["corner_key"])] / 1e3
                used = sum(value for key, value in mode.items() if key.startswith(name + "/"))
            else:
                spent = workload.get(name, 0.0)
                used = mode.get(name, 0.0)
            groups[name] = (spent, used)
            taken_workload += spent
            taken_mode += used
        groups["own cells"] = (report["power_mw"] / 1e3 - taken_workload, sum(mode.values()) - taken_mode)
    ratios = {}
    for name, (spent, used) in groups.items():
        if spent <= 0:
            if used > 0:
                raise Fault(f"{name} draws {used * 1e3:.3f} mW in the mode and nothing in the workload, "
                            "so the workload's currents bound none of its elements")
            continue
        ratios[name] = used / spent
    return groups, ratios


def instance_mode_power(mode, copies):
    if not copies:
        return {name: value for name, value in mode.items() if "/" not in name}
    power = {}
    for (_, name), value in mode.items():
        power[name] = max(power.get(name, 0.0), value)
    return power


# report

def evaluate(grid, arguments):
    faults = []
    notes = []
    report = read_report(arguments.report)
    if not report["inputs"]:
        faults.append(f"{arguments.report} lists no inputs, so the layout can't be matched to its run")
    elif sha256(arguments.def_file) not in report["inputs"].values():
        faults.append(f"{arguments.def_file} is not the DEF that the sign-off run {arguments.report} read")
    for path in arguments.lef:
        read = [digest for name, digest in report["inputs"].items() if Path(name).name == Path(path).name]
        if read and sha256(path) not in read:
            faults.append(f"{path} is not the {Path(path).name} that the sign-off run {arguments.report} read")
    figures = read_corner_power(arguments.corner_power)
    scale = corner_scale(grid, report, figures, arguments.block)
    if abs(scale["figures_vs_run_pct"]) > arguments.power_tolerance:
        notes.append(f"the corner figures give {scale['power_mw'][report['corner_key']]:.2f} mW at "
                     f"{report['corner_key']}, {scale['figures_vs_run_pct']:+.2f}% off the sign-off run's "
                     f"{report['power_mw']:.2f} mW, and only their ratios are taken")
    feeds = read_feeds(arguments.feeds, grid.nets, grid.dbu)
    ir = Path(arguments.ir)
    nets = {}
    for net in sorted(grid.nets):
        rows = read_currents(ir / f"{net}.current.csv")
        wires = match_rows(grid, net, rows, arguments.via_reach, faults)
        vias = via_elements(grid, net, faults)
        points = feed_points(grid, net, rows, wires, feeds, arguments.via_reach, faults)
        fed = sum(point["current"] for point in points) * 1e3
        drawn = report["power_mw"] / report["volts"]
        if abs(fed / drawn - 1) * 100 > arguments.feed_tolerance:
            faults.append(f"{net}: the feed points carry {fed:.2f} mA, {(fed / drawn - 1) * 100:+.1f}% off the "
                          f"{drawn:.2f} mA of {report['power_mw']:.2f} mW at {report['volts']:.2f} V")
        nets[net] = {"rows": len(rows), "wires": wires, "vias": vias, "feeds": points, "fed_ma": fed,
                     "drawn_ma": drawn, "terminals": read_terminals(ir / f"{net}.voltage.csv")}
    for net, data in nets.items():
        centers = rail_stack_centers(grid, net)
        for element in data["vias"]:
            element["stack"] = element["center"] in centers
    factor = scale["factor"]
    elements = [element for data in nets.values() for element in data["wires"] + data["vias"]]
    for element in elements:
        element["scaled"] = element["current"] * factor
        element["use"] = element["scaled"] * 1e3 / element["limit"]
    modes = []
    if arguments.mode:
        if not arguments.workload:
            raise Fault("a test mode needs --workload, the sign-off's instance power")
        workload = read_instance_power(arguments.workload)
        layouts = {net: rail_stretches(grid, net, data["terminals"]) for net, data in nets.items()}
        check = check_stretches(nets, layouts, workload, report["volts"])
        for element in elements:
            element["bound"] = element["current"]
            cell = element.get("pin") if element["kind"] == "wire" and not element["rail"] else None
            if cell and grid.macros[grid.components[cell]["macro"]]["class"] != "BLOCK":
                element["cell"] = cell
                continue
            rail = stretch_bound(layouts[element["net"]], element, workload, report["volts"])
            if rail is not None:
                element["bound"] += rail
                element["railed"] = True
        railed = [element for element in elements if element.get("railed")]
        if railed:
            worst = max(railed, key=lambda element: element["bound"] / element["limit"])
            notes.append(f"the rails' bound of the test modes, taken with the workload's own cells, gives at most "
                         f"{worst['bound'] * factor * 1e5 / worst['limit']:.2f}% ({worst['where']})")
        for net, layout in layouts.items():
            if layout["unknown"]:
                faults.append(f"{net}: the voltage file names {len(layout['unknown'])} instances that the DEF "
                              f"does not place, such as {layout['unknown'][0]}")
            if layout["loose"]:
                faults.append(f"{net}: {len(layout['loose'])} cells lie on no rail of the net, "
                              f"such as {layout['loose'][0]}, so no stretch holds their current")
        notes.append(f"{check['over']} of {check['rail_elements']} elements of the cell rails carry more in the "
                     "workload than the cells of their stretch draw, the rest passing along the rail between stacks")
        for text in arguments.mode:
            name, _, path = text.partition("=")
            if not path:
                raise Fault(f"--mode {text}: give NAME=TABLE")
            mode = read_instance_power(path, arguments.mode_copies)
            groups, ratios = mode_groups(grid, report, figures, arguments.block, workload, mode,
                                         arguments.mode_copies)
            bound = max(ratios.values())
            power = instance_mode_power(mode, arguments.mode_copies)
            growing = {instance: value - workload.get(instance, 0.0) for instance, value in power.items()
                       if value > workload.get(instance, 0.0) and instance in grid.components
                       and grid.macros[grid.components[instance]["macro"]]["class"] != "BLOCK"}
            most_stretch = 0.0
            railed = pinned = harder = 0
            for element in elements:
                if element.get("cell"):
                    current = power.get(element["cell"], 0.0) / report["volts"]
                    pinned += 1
                else:
                    current = element["current"] * bound
                    if element.get("railed"):
                        current += stretch_bound(layouts[element["net"]], element, power, report["volts"])
                        railed += 1
                        extra = stretch_bound(layouts[element["net"]], element, growing, report["volts"])
                        most_stretch = max(most_stretch, extra)
                harder += current > element["bound"] * (1 + 1e-6)
                element.setdefault("modes", {})[name] = current * factor * 1e3 / element["limit"]
            modes.append({"name": name, "table": path, "groups": groups, "ratios": ratios, "bound": bound,
                          "railed": railed, "pinned": pinned, "harder": harder, "growing": len(growing),
                          "growing_mw": sum(growing.values()) * 1e3, "most_stretch_ma": most_stretch * factor * 1e3})
    over = [element for element in elements
            if element["use"] > 1 or any(value > 1 for value in element.get("modes", {}).values())]
    return {"report": report, "scale": scale, "nets": nets, "elements": elements, "modes": modes,
            "summaries": instance_summaries(grid, nets, arguments.block), "over": over,
            "faults": faults, "notes": notes}


def check_stretches(nets, layouts, workload, volts):
    """Rail elements that carry more in the workload than the cells of their stretches draw."""
    over = 0
    count = 0
    for net, data in nets.items():
        for element in data["wires"] + data["vias"]:
            if element["kind"] == "wire" and (element["layer"] != "Metal1" or not element["rail"]):
                continue
            bound = stretch_bound(layouts[net], element, workload, volts)
            if bound is None:
                continue
            count += 1
            if element["current"] > bound * 1.001 + 1e-9:
                over += 1
    return {"over": over, "rail_elements": count}


def group_key(element):
    return (element["layer"], element["type"] if element["kind"] == "via" else "")


def write_report(grid, result, arguments, seconds):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report, scale = result["report"], result["scale"]
    corner = scale["corner"]
    factor = scale["factor"]
    elements = result["elements"]
    lines = [f"Electromigration check of {grid.design}", ""]
    lines.append(f"Limits: {LIMIT_SOURCE}, {LIMIT_LIFETIME}.")
    lines.append(f"Currents: {arguments.ir}, the power check at {report['corner']} with "
                 f"{report['power_mw']:.2f} mW ({report['power_mw'] / report['volts']:.2f} mA).")
    lines.append("Corner currents from " + arguments.corner_power + ": " + ", ".join(
        f"{name} {scale['power_mw'][name]:.2f} mW, {scale['totals_ma'][name]:.2f} mA"
        for name in CORNER_VOLTS) + ".")
    lines.append(f"Corner: {corner} ({scale['volts']:.2f} V) draws the most current. The typical currents are "
                 f"scaled by {factor:.4f}, the largest ratio of the level's parts (" + ", ".join(
                     f"{part} {ratio:.4f}" for part, ratio in scale["ratios"].items()) +
                 f"), where the level as a whole gives {scale['level_ratio']:.4f}.")
    lines.append(f"Vias: a via is an element of its own, found by its cuts within {arguments.via_reach:g} um of a "
                 "node of its segments. Its current is the sum of its segments, whether one segment stands for the "
                 "whole array or several for parts of it, spread evenly over its cuts.")
    for net, data in result["nets"].items():
        lines.append(f"{net}: {data['rows']} segments, {len(data['wires'])} wires and {len(data['vias'])} vias. "
                     f"The feed points carry {data['fed_ma']:.2f} mA of {data['drawn_ma']:.2f} mA.")
    lines += [f"- {note}" for note in result["notes"]]
    lines.append("")

    groups = defaultdict(list)
    for element in elements:
        groups[group_key(element)].append(element)
    order = sorted(groups, key=lambda key: (STACK.index(key[0]) if key[0] in STACK else -1, key[1]))
    mode_names = [mode["name"] for mode in result["modes"]]
    header = ["Layer or via", "Elements", "Worst element", "typ mA", f"{corner} mA", "Limit mA", "Use %"] + \
        [f"{name} %" for name in mode_names]
    table = []
    machine = []
    for key in order:
        members = groups[key]
        worst = max(members, key=lambda element: element["use"])
        row = [key[1] or key[0], str(len(members)), worst["where"] + (
            f", {worst['width']:.3f} um" if worst["kind"] == "wire" else
            f", {worst['cuts']} cuts, {worst['segments']} segments"),
            f"{worst['current'] * 1e3:.4f}", f"{worst['scaled'] * 1e3:.4f}", f"{worst['limit']:.3f}",
            f"{worst['use'] * 100:.2f}"]
        entry = {"layer": key[0], "via": key[1] or None, "elements": len(members), "worst": element_record(worst)}
        for name in mode_names:
            mode_worst = max(members, key=lambda element: element["modes"][name])
            row.append(f"{mode_worst['modes'][name] * 100:.2f}")
            entry[f"worst_{name}"] = {"use_pct": mode_worst["modes"][name] * 100, "where": mode_worst["where"]}
        table.append(row)
        machine.append(entry)
    lines += ["Worst element of each layer and via type", ""] + rst_table(header, table) + [""]

    lines += ["Feed points", ""]
    feed_rows = []
    for net, data in result["nets"].items():
        for point in data["feeds"]:
            segment = point["segment"]
            node = "" if point["node"] == (point["x"], point["y"]) else \
                f"({point['node'][0]:.3f}, {point['node'][1]:.3f})"
            if point["shared"]:
                node += f", with ({point['shared']})"
            feed_rows.append([net, f"{point['layer']} ({point['x']:.3f}, {point['y']:.3f})", node or "-",
                              f"{point['current'] * factor * 1e3:.3f}",
                              f"{segment['use'] * 100:.2f}" if segment else "-"])
    lines += rst_table(["Net", "Feed point", "Solver's node", f"{corner} mA", "Worst segment at it %"],
                       feed_rows) + [""]

    summary_rows = []
    for entry in result["summaries"]:
        for net, item in entry["nets"].items():
            via = item["worst_via"]
            pin = item["worst_pin"]
            summary_rows.append([entry["instance"], net, str(item["vias"]), f"{item['current'] * factor * 1e3:.3f}",
                                 f"{via['use'] * 100:.2f} {via['via']}" if via else "-",
                                 f"{pin['use'] * 100:.2f} {pin['layer']} {pin['width']:.2f} um" if pin else "-"])
    if summary_rows:
        lines += ["Macros and blocks: vias onto their supply pins and the pins themselves", ""]
        lines += rst_table(["Instance", "Net", "Vias", f"{corner} mA", "Worst via %", "Worst pin segment %"],
                           summary_rows) + [""]

    rails = [element for element in elements if element["kind"] == "wire" and element["rail"]]
    stacks = defaultdict(list)
    for element in elements:
        if element.get("stack"):
            stacks[element["type"]].append(element)
    rail_rows = []
    if rails:
        worst = max(rails, key=lambda element: element["use"])
        rail_rows.append(["Metal1 rail", str(len(rails)), worst["where"], f"{worst['scaled'] * 1e3:.4f}",
                          f"{worst['limit']:.3f}", f"{worst['use'] * 100:.2f}"])
    for via_name, members in sorted(stacks.items()):
        worst = max(members, key=lambda element: element["use"])
        rail_rows.append([via_name, str(len(members)), worst["where"], f"{worst['scaled'] * 1e3:.4f}",
                          f"{worst['limit']:.3f}", f"{worst['use'] * 100:.2f}"])
    if rail_rows:
        lines += ["Cell rails between straps and the stacks up from them", ""]
        lines += rst_table(["Element", "Count", "Worst", f"{corner} mA", "Limit mA", "Use %"], rail_rows) + [""]

    for mode in result["modes"]:
        lines += [f"Mode {mode['name']} ({mode['table']})", ""]
        top = sorted(mode["ratios"].items(), key=lambda item: -item[1])[:4]
        lines.append(f"Largest ratio of a group's power to its workload power: {mode['bound']:.4f} (" + ", ".join(
            f"{name} {mode['groups'][name][1] * 1e3:.3f} of {mode['groups'][name][0] * 1e3:.3f} mW"
            for name, _ in top) + ").")
        lines.append(f"Every element is held at its workload current times that ratio, and the {mode['railed']} "
                     "elements of the cell rails and their stacks at that plus the current of the cells on their "
                     f"stretches in the mode. The {mode['pinned']} segments inside a cell's own supply pin carry "
                     "that cell's current in the mode.")
        lines.append(f"{mode['growing']} cells draw more than in the workload, {mode['growing_mw']:.3f} mW more in "
                     f"all, and at most {mode['most_stretch_ma']:.4f} mA more on one rail stretch at {corner}.")
        lines.append(f"{mode['harder']} elements carry more than in the workload, the rails and stacks taken "
                     "by the same bound with the workload's cells.")
        lines.append("")

    verdict = "PASS" if not result["faults"] and not result["over"] else "FAIL"
    lines += [f"Faults: {len(result['faults'])}"] + [f"- {fault}" for fault in result["faults"][:4 * SHOWN]]
    over = sorted(result["over"],
                  key=lambda element: -max([element["use"]] + list(element.get("modes", {}).values())))
    lines += [f"Over their limit: {len(over)}"] + [
        f"- {element['where']}: {element['scaled'] * 1e3:.4f} mA at {corner} against {element['limit']:.3f} mA "
        + (f"of {element['width']:.3f} um" if element["kind"] == "wire" else f"of {element['cuts']} cuts")
        + f", {element['use'] * 100:.1f}%" + "".join(f", {name} {value * 100:.1f}%"
                                                  for name, value in element.get("modes", {}).items())
        for element in over[:4 * SHOWN]]
    lines += ["", f"em: {grid.design} {verdict} ({seconds:.0f} s)"]
    (out / "report.txt").write_text("\n".join(lines) + "\n")

    limits = {"source": LIMIT_SOURCE, "lifetime": LIMIT_LIFETIME, "wires_ma_per_um": WIRE_LIMITS,
              "cuts_ma": CUT_LIMITS}
    record = {"design": grid.design, "verdict": verdict, "limits": limits,
              "inputs": {"def": arguments.def_file, "ir": arguments.ir, "report": arguments.report,
                         "corner_power": arguments.corner_power, "lef": arguments.lef, "feeds": arguments.feeds},
              "signoff_power_mw": report["power_mw"], "signoff_corner": report["corner"],
              "corner": corner, "factor": factor, "corner_ratios": scale["ratios"], "corner_ma": scale["totals_ma"],
              "layers": machine,
              "feeds": [{"net": net, "layer": point["layer"], "x": point["x"], "y": point["y"],
                         "current_ma": point["current"] * factor * 1e3,
                         "segment_use_pct": point["segment"]["use"] * 100 if point["segment"] else None}
                        for net, data in result["nets"].items() for point in data["feeds"]],
              "instances": [{"instance": entry["instance"], "macro": entry["macro"], "nets": {
                  net: {"vias": item["vias"], "current_ma": item["current"] * factor * 1e3,
                        "worst_via": element_record(item["worst_via"]),
                        "worst_pin": element_record(item["worst_pin"])}
                  for net, item in entry["nets"].items()}} for entry in result["summaries"]],
              "modes": [{"name": mode["name"], "table": mode["table"], "bound": mode["bound"],
                         "ratios": mode["ratios"], "harder": mode["harder"], "growing_cells": mode["growing"],
                         "growing_mw": mode["growing_mw"], "most_stretch_ma": mode["most_stretch_ma"]}
                        for mode in result["modes"]],
              "faults": result["faults"], "over": [element_record(element) for element in over],
              "notes": result["notes"], "seconds": seconds}
    (out / "em.json").write_text(json.dumps(record, indent=1) + "\n")
    return verdict, lines


def element_record(element):
    if element is None:
        return None
    record = {key: element[key] for key in ("net", "kind", "layer", "type", "where", "limit", "use")
              if key in element}
    record["current_typ_ma"] = element["current"] * 1e3
    record["current_ma"] = element["scaled"] * 1e3
    for key in ("width", "cuts", "segments", "pin"):
        if element.get(key) is not None:
            record[key] = element[key]
    if "modes" in element:
        record["modes_use"] = element["modes"]
    return record


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def design_name(path):
    try:
        with open(path) as stream:
            for number, line in enumerate(stream):
                match = re.match(r"\s*DESIGN (\S+)", line)
                if match:
                    return match.group(1)
                if number > 100:
                    break
    except OSError:
        pass
    return Path(path).stem


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells, macros and blocks (repeat)")
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder, with NET.current.csv")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--feeds", required=True, help="TOML with the level's power.sources")
    parser.add_argument("--corner-power", required=True,
                        help="power.csv of the hand-off check, or the figures' record")
    parser.add_argument("--block", action="append", default=[], help="hardened block placed in the level (repeat)")
    parser.add_argument("--workload", help="the sign-off's power/instances.tsv")
    parser.add_argument("--mode", action="append", default=[], help="NAME=TABLE of a test mode's instance power")
    parser.add_argument("--mode-copies", help="pattern of a copy and an instance name in the mode tables")
    parser.add_argument("--via-reach", type=float, default=6.0, help="um from a via segment's node to the via's cuts")
    parser.add_argument("--power-tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--feed-tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    started = time.time()
    level = design_name(arguments.def_file)
    try:
        grid = Grid(arguments)
        result = evaluate(grid, arguments)
    except Fault as error:
        print(f"em: {error}")
        print(f"em: {level} FAIL, the check could not run")
        return 1
    verdict, lines = write_report(grid, result, arguments, time.time() - started)
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
