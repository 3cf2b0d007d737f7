#!/usr/bin/env python3
"""Pins of a block by edge from its final DEF, as reStructuredText: pin_table.py DEF [--lef LEF] [--tech-lef LEF] [--scan [--view NAME=DEF ...]] -o FILE"""

import argparse
import hashlib
import os
import re
import shlex
import sys

from scan_lengths import Layout

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGES = ("north", "east", "south", "west")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}
SUPPLY_USES = {"POWER", "GROUND"}
WIRING = re.compile(r"(?:\b(?:ROUTED|FIXED|COVER|NEW)|\+\s*(?:RECT|POLYGON))\s+([A-Za-z]\w*)")


class Unparsed(Exception):
    pass


def tokens(text):
    return re.findall(r"[()]|[^\s()]+", text)


def number(word, what):
    try:
        return int(word)
    except ValueError:
        raise Unparsed(f"{what}: {word} is no DEF coordinate")


def point(words, i, what):
    if words[i:i + 1] != ["("] or words[i + 3:i + 4] != [")"]:
        raise Unparsed(f"{what}: point expected at '{' '.join(words[i:i + 4])}'")
    return number(words[i + 1], what), number(words[i + 2], what), i + 4


def um(value, units):
    text = f"{value / units:.3f}"
    return text[:-1] if text.endswith("0") else text


# DEF header, pins and the layers of the wiring

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.ports = []

    @property
    def supply(self):
        return self.use in SUPPLY_USES or self.special

    def shapes(self):
        for shapes, place in self.ports:
            x, y, orient = place
            turn = ORIENTS[orient]
            for layer, (x0, y0, x1, y1) in shapes:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                yield layer, (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def parse_pin(statement):
    words = tokens(statement)
    if words[:1] != ["-"] or len(words) < 2:
        raise Unparsed(f"pin statement '{statement.strip()[:60]}'")
    pin = Pin(words[1])
    shapes, place = [], None
    i = 2
    while i < len(words):
        if words[i] != "+" or i + 1 >= len(words):
            raise Unparsed(f"pin {pin.name}: '{' '.join(words[i:i + 3])}'")
        key, i = words[i + 1], i + 2
        if key == "NET":
            i += 1
        elif key == "SPECIAL":
            pin.special = True
        elif key == "DIRECTION":
            pin.direction, i = words[i], i + 1
        elif key == "USE":
            pin.use, i = words[i], i + 1
        elif key == "PORT":
            if shapes or place:
                pin.ports.append((shapes, place))
            shapes, place = [], None
        elif key == "LAYER":
            layer, i = words[i], i + 1
            while i < len(words) and words[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                i += 2
            x0, y0, i = point(words, i, f"pin {pin.name}")
            x1, y1, i = point(words, i, f"pin {pin.name}")
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, i = point(words, i, f"pin {pin.name}")
            if i >= len(words) or words[i] not in ORIENTS:
                raise Unparsed(f"pin {pin.name}: orientation '{' '.join(words[i:i + 1])}'")
            place, i = (x, y, words[i]), i + 1
        else:
            raise Unparsed(f"pin {pin.name}: + {key}")
    if shapes or place:
        pin.ports.append((shapes, place))
    for port_shapes, port_place in pin.ports:
        if port_place is None:
            raise Unparsed(f"pin {pin.name} is not placed")
        if not port_shapes:
            raise Unparsed(f"pin {pin.name} has a port without shapes")
    if not pin.ports:
        raise Unparsed(f"pin {pin.name} has no shapes")
    return pin


class Design:
    def __init__(self, path):
        self.name = None
        self.units = None
        self.die = None
        self.bus_chars = "[]"
        self.pins = []
        self.declared = None
        self.signal_layers = set()
        self.supply_layers = set()
        digest = hashlib.sha256()
        section, pin_text, ended = None, [], False
        with open(path, "rb") as handle:
            for raw in handle:
                digest.update(raw)
                line = raw.decode("utf-8", "replace")
                word = line.split(maxsplit=1)[0] if line.strip() else ""
                if section is None:
                    if line[:1].isspace():
                        continue
                    if word in ("PINS", "NETS", "SPECIALNETS"):
                        section = word
                        if word == "PINS":
                            self.declared = self.count(line)
                    elif word in ("DESIGN", "UNITS", "DIEAREA", "BUSBITCHARS"):
                        self.header(line)
                    continue
                if line.startswith(f"END {section}"):
                    if section == "PINS":
                        ended = True
                    section = None
                elif section == "PINS":
                    pin_text.append(line)
                elif section == "NETS":
                    self.signal_layers.update(WIRING.findall(line))
                else:
                    self.supply_layers.update(WIRING.findall(line))
        self.sha256 = digest.hexdigest()
        if self.declared is not None and not ended:
            raise Unparsed("PINS section without its END PINS")
        if self.units is None:
            raise Unparsed("no UNITS DISTANCE MICRONS line")
        if self.die is None:
            raise Unparsed("no DIEAREA line")
        if self.declared is None:
            raise Unparsed("no PINS section")
        for statement in re.split(r"(?:^|\s);(?=\s|$)", "".join(pin_text)):
            if statement.strip():
                self.pins.append(parse_pin(statement))
        if len(self.pins) != self.declared:
            raise Unparsed(f"PINS declares {self.declared} pins and holds {len(self.pins)}")

    @staticmethod
    def count(line):
        found = re.match(r"^PINS\s+(\d+)\s*;\s*$", line)
        if not found:
            raise Unparsed(f"'{line.strip()}'")
        return int(found.group(1))

    def header(self, line):
        words = tokens(line)
        if words[0] == "DESIGN" and len(words) == 3:
            self.name = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
            self.units = number(words[3], "UNITS")
        elif words[0] == "DIEAREA":
            x0, y0, i = point(words, 1, "DIEAREA")
            x1, y1, i = point(words, i, "DIEAREA")
            if words[i:] != [";"]:
                raise Unparsed("DIEAREA is not a rectangle")
            self.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        elif words[0] == "BUSBITCHARS" and len(words) == 3:
            self.bus_chars = words[1].strip('"')
        else:
            raise Unparsed(f"'{line.strip()}'")


# The block's abstract: size, pins and obstructions in microns

def read_lef(path, macro, units):
    lef = {"size": None, "pins": {}, "obstructions": {}}
    context, pin, layer = None, None, None
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            where = f"{path}:{count}"
            if context is None:
                if keyword == "MACRO" and words[1:2] == [macro]:
                    context = "macro"
                continue
            if context == "macro":
                if keyword == "END" and words[1:2] == [macro]:
                    context = "done"
                    break
                if keyword == "SIZE":
                    lef["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif keyword == "ORIGIN" and [float(value) for value in words[1:3]] != [0.0, 0.0]:
                    raise Unparsed(f"{where}: the abstract's ORIGIN is not at 0 0")
                elif keyword == "PIN":
                    pin = {"direction": None, "shapes": set(), "name": words[1]}
                    lef["pins"][words[1]] = pin
                    context = "pin"
                elif keyword == "OBS":
                    context, layer = "obs", None
                continue
            if context == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "PORT":
                    context, layer = "port", None
                elif keyword == "END" and words[1:2] == [pin["name"]]:
                    context = "macro"
                continue
            if keyword == "END":
                context = "pin" if context == "port" else "macro"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = words[3:7] if words[1:2] == ["MASK"] else words[1:5]
                try:
                    x0, y0, x1, y1 = (round(float(value) * units) for value in values)
                except ValueError:
                    raise Unparsed(f"{where}: '{line.strip()}'")
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if context == "port":
                    pin["shapes"].add((layer, rect))
                else:
                    lef["obstructions"].setdefault(layer, []).append(rect)
            elif keyword in ("POLYGON", "VIA", "PATH"):
                raise Unparsed(f"{where}: {keyword} is not read")
    if context != "done":
        raise Unparsed(f"{path} has no whole MACRO {macro}")
    if lef["size"] is None:
        raise Unparsed(f"{path}: MACRO {macro} has no SIZE")
    return lef


def compare_lef(design, lef):
    problems = []
    x0, y0, x1, y1 = design.die
    if lef["size"] != (x1 - x0, y1 - y0):
        problems.append(f"LEF size {um(lef['size'][0], design.units)} x {um(lef['size'][1], design.units)} um "
                        f"differs from the DEF's die")
    seen = set()
    for pin in design.pins:
        seen.add(pin.name)
        entry = lef["pins"].get(pin.name)
        if entry is None:
            problems.append(f"pin {pin.name} is missing from the LEF")
            continue
        shapes = {(layer, (a - x0, b - y0, c - x0, d - y0)) for layer, (a, b, c, d) in pin.shapes()}
        if shapes != entry["shapes"]:
            problems.append(f"pin {pin.name}: LEF shapes differ from the DEF's")
        if pin.direction and entry["direction"] != pin.direction:
            problems.append(f"pin {pin.name}: LEF direction {entry['direction']}, DEF {pin.direction}")
    for name in sorted(set(lef["pins"]) - seen):
        problems.append(f"LEF pin {name} is not in the DEF")
    return problems


# Signal pins: edge, center and bus runs

def edge_of(pin, die, units):
    boxes = list(pin.shapes())
    if len(boxes) != 1:
        return None, f"pin {pin.name} has {len(boxes)} shapes, and the table gives one a pin"
    layer, (x0, y0, x1, y1) = boxes[0]
    if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
        return None, f"pin {pin.name} reaches outside the die"
    touching = [edge for edge, on in zip(EDGES, (y1 == die[3], x1 == die[2], y0 == die[1], x0 == die[0])) if on]
    center = ((x0 + x1) / 2, (y0 + y1) / 2)
    size = (x1 - x0, y1 - y0)
    if len(touching) != 1:
        where = "on no edge of the die" if not touching else f"on the {' and '.join(touching)} edges"
        return None, f"pin {pin.name} at ({um(center[0], units)}, {um(center[1], units)}) um lies {where}"
    return (touching[0], layer, center, size), None


def bus_bit(name, bus_chars):
    opening, closing = re.escape(bus_chars[0]), re.escape(bus_chars[-1])
    found = re.match(rf"^(.*[^\\]){opening}(\d+){closing}$", name)
    return (found.group(1), int(found.group(2))) if found else (None, None)


def runs(placed, edge, bus_chars):
    along = 0 if edge in ("north", "south") else 1
    order = sorted(placed, key=lambda item: (item[2][along], item[1], item[0].name))
    groups = []
    for pin, layer, center, size in order:
        base, bit = bus_bit(pin.name, bus_chars)
        last = groups[-1] if groups else None
        same = last and base is not None and last["base"] == base and \
            (last["layer"], last["size"], last["direction"]) == (layer, size, pin.direction) and \
            center[1 - along] == last["centers"][-1][1 - along]
        if same:
            step = bit - last["bits"][-1]
            pitch = center[along] - last["centers"][-1][along]
            if abs(step) == 1 and pitch > 0 and (len(last["bits"]) == 1 or (step == last["step"] and pitch == last["pitch"])):
                last.update(step=step, pitch=pitch)
                last["bits"].append(bit)
                last["centers"].append(center)
                continue
        groups.append({"name": pin.name, "base": base, "bits": [bit], "layer": layer, "size": size,
                       "direction": pin.direction, "centers": [center], "step": None, "pitch": None})
    return groups


# reStructuredText

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def signal_rows(groups, units):
    rows = []
    for group in groups:
        size = f"{um(group['size'][0], units)} x {um(group['size'][1], units)}"
        if len(group["bits"]) == 1:
            center = group["centers"][0]
            rows.append([group["name"], DIRECTIONS.get(group["direction"], "--"), group["layer"], size,
                         f"{um(center[0], units)}, {um(center[1], units)}", "", ""])
            continue
        msb_first = group["bits"][0] > group["bits"][-1]
        centers = group["centers"] if msb_first else group["centers"][::-1]
        first = f"{um(centers[0][0], units)}, {um(centers[0][1], units)}"
        high, low = max(group["bits"]), min(group["bits"])
        last = f"{um(centers[-1][0], units)}, {um(centers[-1][1], units)}"
        rows.append([f"{group['base']}[{high}:{low}]", DIRECTIONS.get(group["direction"], "--"), group["layer"],
                     size, first, last, um(group["pitch"], units)])
    return rows


def supply_rows(pin, units):
    shapes = []
    for layer, (x0, y0, x1, y1) in pin.shapes():
        level = x1 - x0 >= y1 - y0
        if level:
            shapes.append((layer, "x", (x0, x1), y1 - y0, (y0 + y1) / 2))
        else:
            shapes.append((layer, "y", (y0, y1), x1 - x0, (x0 + x1) / 2))
    groups = []
    for shape in sorted(shapes):
        layer, axis, span, width, center = shape
        last = groups[-1] if groups else None
        if last and last["key"] == (layer, axis, span, width):
            pitch = center - last["centers"][-1]
            if len(last["centers"]) == 1 or pitch == last["pitch"]:
                last["pitch"] = pitch
                last["centers"].append(center)
                continue
        groups.append({"key": (layer, axis, span, width), "centers": [center], "pitch": None})
    rows = []
    for group in groups:
        layer, axis, span, width = group["key"]
        across = "y" if axis == "x" else "x"
        centers = group["centers"]
        placed = f"{across} {um(centers[0], units)}" + (f" to {um(centers[-1], units)}" if len(centers) > 1 else "")
        rows.append([pin.name, pin.use.lower(), layer, str(len(centers)), um(width, units),
                     f"{axis} {um(span[0], units)} to {um(span[1], units)}", placed,
                     um(group["pitch"], units) if group["pitch"] else ""])
    return rows, groups


def layer_order(tech_lef):
    order = []
    if tech_lef:
        text = open(tech_lef).read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                order.append(name)
    return order


# The kit's path is written as $PDK_ROOT, so that the line holds on any machine.
def shown(word):
    root = os.environ.get("PDK_ROOT", "").rstrip("/")
    prefix = ""
    if root and word.startswith(root + "/"):
        prefix, word = "$PDK_ROOT", word[len(root):]
    return prefix + (shlex.quote(word) if word else "")


def write(design, arguments, lef, chains, problems):
    units = design.units
    x0, y0, x1, y1 = design.die
    command = " ".join(["python3", "scripts/pin_table.py"] + [shown(word) for word in sys.argv[1:]])
    signals = [pin for pin in design.pins if not pin.supply]
    supplies = [pin for pin in design.pins if pin.supply]
    out = [f".. Generated by {command}; do not edit.", ""]

    lines = [f"``{design.name}`` as laid out in ``{arguments.def_file}`` (SHA-256 {design.sha256[:12]}):",
             f"die {um(x1 - x0, units)} x {um(y1 - y0, units)} um with its origin at "
             f"({um(x0, units)}, {um(y0, units)}), {len(signals)} signal pins and {len(supplies)} supply pins."]
    if lef:
        lines.append(f"The abstract ``{arguments.lef}`` has the same size and pins.")
    out += lines + [""]

    placed = {edge: [] for edge in EDGES}
    for pin in signals:
        (edge, layer, center, size), _ = edge_of(pin, design.die, design.units)
        placed[edge].append((pin, layer, center, size))
    out += ["Sizes and positions are in um, and a position is a pin's center. A bus row",
            "gives the center of the bit that it names first, then that of the bit it names",
            "last and the pitch of the bits between them. Each edge is listed from west to",
            "east or from south to north.", ""]
    header = ["Pin", "Dir", "Layer", "Size", "Center (x, y)", "Last bit (x, y)", "Pitch"]
    for edge in EDGES:
        if not placed[edge]:
            out += [f"{edge.capitalize()} edge: no pins.", ""]
            continue
        count = len(placed[edge])
        out += [f"{edge.capitalize()} edge, {count} pin{'s' if count > 1 else ''}:", ""]
        out += table(header, signal_rows(runs(placed[edge], edge, design.bus_chars), units))

    rows, level_ends = [], set()
    for pin in supplies:
        pin_rows, groups = supply_rows(pin, units)
        rows += pin_rows
        for group in groups:
            level_ends.add(group["key"][1:3])
    out += ["Supply pins:", ""]
    out += table(["Net", "Use", "Layer", "Shapes", "Width", "Span", "Centers", "Pitch"], rows)
    if len(level_ends) == 1:
        axis, (low, high) = level_ends.pop()
        edges = ("west", "east") if axis == "x" else ("south", "north")
        start, end = (x0, x1) if axis == "x" else (y0, y1)
        out += [f"Every supply shape ends {um(low - start, units)} um inside the {edges[0]} edge and "
                f"{um(end - high, units)} um inside the {edges[1]} edge.", ""]

    order = layer_order(arguments.tech_lef)
    pin_layers = {layer for pin in design.pins for layer, _ in pin.shapes()}
    blocked = lef["obstructions"] if lef else {}
    used = pin_layers | design.signal_layers | design.supply_layers | set(blocked)
    unknown = sorted(used - set(order)) if order else []
    if unknown:
        problems.append(f"layers {', '.join(unknown)} are no routing layers of {arguments.tech_lef}")
    rank = {name: index for index, name in enumerate(order)}
    columns = ["Layer", "Signal wires", "Supply wires", "Pins"] + (["Blocked in the abstract"] if lef else [])
    rows = []
    for layer in sorted(used, key=lambda name: (rank.get(name, len(rank)), name)):
        row = [layer] + ["yes" if layer in group else "--"
                         for group in (design.signal_layers, design.supply_layers, pin_layers)]
        if lef:
            rects = blocked.get(layer, [])
            whole = any(a <= 0 and b <= 0 and c >= x1 - x0 and d >= y1 - y0 for a, b, c, d in rects)
            row.append("whole outline" if whole else ("in part" if rects else "--"))
        rows.append(row)
    out += ["Layers of the block's own wiring and pins:", ""]
    out += table(columns, rows)

    if chains is not None:
        found = {pin.name: pin for pin in signals}
        rows = []
        for chain, (flops, inverted) in sorted(chains.items()):
            ends = []
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                if port not in found:
                    problems.append(f"chain {chain}: no pin {port}")
                    ends.append("--")
                    continue
                (edge, _, center, _), _ = edge_of(found[port], design.die, units)
                ends.append(f"{edge} {um(center[0], units)}, {um(center[1], units)}")
            rows.append([str(chain), str(flops), "yes" if inverted else "no"] + ends)
        views = "".join(f", through ``{entry.split('=', 1)[1]}`` for ``{entry.split('=', 1)[0]}``"
                        for entry in arguments.view)
        out += [f"Scan chains, traced through the DEF by ``scripts/scan_lengths.py``{views}:", ""]
        out += table(["Chain", "Flops", "Inverts", "scan_in at (x, y)", "scan_out at (x, y)"], rows)

    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split(":")[0])
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--lef", help="the block's abstract, which must match the DEF")
    parser.add_argument("--tech-lef", help="the kit's technology LEF, for the order of the layers")
    parser.add_argument("--scan", action="store_true", help="add the scan chains, with their lengths")
    parser.add_argument("--view", action="append", default=[], help="NAME=DEF of a hardened block, for --scan")
    arguments = parser.parse_args()

    problems = []
    try:
        design = Design(arguments.def_file)
        if not design.pins:
            raise Unparsed(f"{arguments.def_file} has no pins")
        for pin in design.pins:
            if not pin.supply:
                if pin.direction not in DIRECTIONS:
                    problems.append(f"pin {pin.name} has no direction")
                problem = edge_of(pin, design.die, design.units)[1]
                if problem:
                    problems.append(problem)
        if not any(not pin.supply for pin in design.pins):
            problems.append("the DEF has no signal pins")
        if not any(pin.supply for pin in design.pins):
            problems.append("the DEF has no supply pins")
        lef = None
        if arguments.lef:
            lef = read_lef(arguments.lef, design.name, design.units)
            problems += compare_lef(design, lef)
        chains = None
        if arguments.scan:
            views = {}
            for entry in arguments.view:
                if "=" not in entry:
                    raise Unparsed(f"--view {entry} is not NAME=DEF")
                view, path = entry.split("=", 1)
                views[view] = Layout(path).chains({})
            traced = Layout(arguments.def_file).chains(views)
            if not traced:
                problems.append("no scan chain in the DEF")
            chains = {}
            for start, (end, flops, inverted) in traced.items():
                chain = int(re.sub(r"\D", "", start))
                if int(re.sub(r"\D", "", end)) != chain:
                    problems.append(f"chain {start} ends at {end}")
                chains[chain] = (flops, inverted)
        if problems:
            raise Unparsed(problems.pop(0))
        text = write(design, arguments, lef, chains, problems)
        if problems:
            raise Unparsed(problems.pop(0))
    except (OSError, ValueError, IndexError, Unparsed) as error:
        for line in [str(error)] + problems:
            print(f"pin table: FAIL {line}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"pin table: {arguments.output} from {arguments.def_file}, "
          f"{len(design.pins)} pins of {design.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
