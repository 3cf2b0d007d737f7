#!/usr/bin/env python3
"""Floorplan, pins, macros, layers and scan chains of a placed block: check_floorplan.py BLOCK"""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

RULES = {
    "dof_tile": {
        "utilization": 0.58,
        "signal_top": "Metal4",
        "grid": {"Metal4", "Metal5"},
        "chains": 2,
        "pins": [("*", "south")],
        "middle_pin": "clk",
        "middle_tolerance": 5.0,
        "routed_tolerance": 0.01,
        "spare_share": (0.01, 0.02),
    },
    "sylhet_dof": {
        "signal_top": "Metal5",
        "grid": {"Metal5", "TopMetal1", "TopMetal2"},
        "chains": 20,
        "pins": [("s_axis_*", "west"), ("m_axis_*", "east"), ("*", "south")],
        "tile_orient": {0: "N", 1: "N", 2: "N", 3: "FS", 4: "FS", 5: "FS"},
        "sram_orient": {0: "FS", 1: "N", 2: "FS", 3: "N", 4: "FS",
                        5: "N", 6: "FS", 7: "N", 8: "N"},
        "tile_channel_max": 25.0,
        "sram_channel_min": 80.0,
        "spare_share": (0.01, 0.02),
        "spare_reach": True,
        "selftest": True,
    },
}
CHAIN_LIMIT = 1000
CLOCK_PORTS = {"clk", "pclk"}
LAST_AVOID = ["*sync*stage1*"]
RAIL_LAYER = "Metal1"
SHOWN = 10
FILL_CELLS = "sg13g2_fill_*"
SPARE_CELLS = "spare_*"
SPARE_TIES = "spare_*_tie_*"
REGISTER_MASTERS = re.compile(r"_df|_sdf|_dll|_lgcp|_slgcp")
NOT_LOGIC = ("sg13g2_buf_*", "sg13g2_tie*", "sg13g2_fill_*", "sg13g2_antenna*")


class Faults:
    def __init__(self, block):
        self.block = block
        self.count = 0

    def __call__(self, message):
        self.count += 1
        print(f"{self.block}: FAIL {message}")

    def many(self, items, what=None):
        prefix = f"{what}: " if what else ""
        for item in items[:SHOWN]:
            self(prefix + item)
        if len(items) > SHOWN:
            self(f"{prefix}{len(items) - SHOWN} more")


def info(block, message):
    print(f"{block}: {message}")


# Tcl lists from the settings

def tcl_list(text):
    items, i, n = [], 0, len(text)
    while True:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            return items
        if text[i] == "{":
            depth, j = 1, i + 1
            while j < n and depth:
                if text[j] == "\\":
                    j += 1
                elif text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            if depth:
                raise ValueError(f"unbalanced braces in {text!r}")
            items.append(text[i + 1:j - 1])
            i = j
        else:
            word = []
            while i < n and not text[i].isspace():
                if text[i] == "\\" and i + 1 < n:
                    i += 1
                word.append(text[i])
                i += 1
            items.append("".join(word))


# The top builds its chain list in a loop, so tclsh runs the settings rather
# than this script reading their set lines.
SETTINGS_DUMP = r"""
set ::env(BLOCK) [lindex $argv 0]
source flow/lib/platform.tcl
source [lindex $argv 1]
foreach name [lsort [info vars]] {
  if {[array exists $name] || [string match tcl* $name] || $name in {argv argv0 argc env auto_path errorInfo errorCode}} continue
  puts [string map {"\n" " "} [list $name [set $name]]]
}
"""


def read_settings(block, setup, fault):
    if not os.path.isfile(setup):
        fault(f"settings {setup} missing")
        return None
    run = subprocess.run(["tclsh", "/dev/stdin", block, setup], input=SETTINGS_DUMP,
                         capture_output=True, text=True)
    if run.returncode != 0:
        fault(f"settings {setup} can't be read: {run.stderr.strip().splitlines()[-1:]}")
        return None
    settings = {}
    for line in run.stdout.splitlines():
        name, value = tcl_list(line)
        settings[name] = value
    return settings


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}
        self.source = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []


def read_lef(path, macros, layers, sites, fault):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fault(f"LEF {path} can't be read: {error.strerror}")
        return
    block = None
    macro = pin = None
    in_port = in_obs = False
    port_layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0].upper()
        where = f"{os.path.basename(path)}:{number}"

        # technology: routing layers in order, and sites
        if macro is None:
            if block is not None:
                kind, name = block
                if key == "END" and words[1:2] == [name]:
                    block = None
                elif kind == "LAYER" and key == "TYPE" and words[1] == "ROUTING":
                    layers.append(name)
                elif kind == "SITE" and key == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
            elif key == "MACRO":
                macro = Macro(words[1])
                macro.source = path
            elif key in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
                block = (key, words[1])
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (key, key)
            continue

        # a macro's pins
        if pin is not None:
            if key == "DIRECTION":
                pin.direction = words[1]
            elif key == "USE":
                pin.use = words[1]
            elif key == "PORT":
                in_port = True
            elif in_port and key == "LAYER":
                port_layer = words[1]
            elif in_port and key == "RECT":
                try:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                except ValueError:
                    fault(f"{where}: unparsed pin shape: {raw.strip()}")
                    continue
                pin.rects.append((port_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif in_port and key == "END" and len(words) == 1:
                in_port = False
            elif key == "END" and words[1:2] == [pin.name]:
                macro.pins[pin.name] = pin
                pin = None
            continue
        if in_obs:
            if key == "END" and len(words) == 1:
                in_obs = False
            continue
        if key == "CLASS":
            macro.kind = words[1]
        elif key == "SIZE":
            try:
                macro.size = (float(words[1]), float(words[3]))
            except (ValueError, IndexError):
                fault(f"{where}: unparsed size: {raw.strip()}")
        elif key == "PIN":
            pin = Pin(words[1])
            in_port = False
        elif key == "OBS":
            in_obs = True
        elif key == "END" and words[1:2] == [macro.name]:
            if macro.size is None or macro.kind is None:
                fault(f"{where}: macro {macro.name} has no size or class")
            macros[macro.name] = macro
            macro = None
    if macro is not None or pin is not None or block is not None:
        fault(f"LEF {path} ends inside a statement")


# DEF

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def transform(orient, x, y, width, height):
    """A point of a cell of this size, as placed in this orientation at (0, 0)."""
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = self.y = 0.0
        self.orient = "N"
        self.halo = None


class Design:
    HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
    # Fill shapes are left to the sign-off's DRC.
    SKIPPED = {"VIAS", "REGIONS", "NONDEFAULTRULES", "GROUPS", "STYLES", "PROPERTYDEFINITIONS", "FILLS"}
    READ = {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}

    def __init__(self, path, fault):
        self.path = path
        self.fault = fault
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.route_layers = set()
        self.grid_shapes = set()
        self.ended = False
        self.sections = set()
        self.read()

    def bad(self, what, tokens):
        text = " ".join(tokens[:12])
        self.fault(f"{os.path.basename(self.path)}: unparsed {what}: {text}")

    def read(self):
        text = open(self.path).read()
        tokens = re.findall(r'"[^"]*"|\S+', text)
        i, n = 0, len(tokens)
        while i < n:
            key = tokens[i]
            if key == "END" and i + 1 < n and tokens[i + 1] == "DESIGN":
                self.ended = True
                i += 2
                continue
            if key in self.SKIPPED or key in self.READ:
                i = self.read_section(tokens, i)
                continue
            try:
                j = tokens.index(";", i)
            except ValueError:
                self.bad("statement", tokens[i:])
                return
            statement = tokens[i:j]
            i = j + 1
            if key not in self.HEADER:
                self.bad("statement", statement)
            elif key == "DESIGN":
                self.name = statement[1]
            elif key == "UNITS":
                self.dbu = float(statement[3])
            elif key == "DIEAREA":
                points = [float(value) for value in statement if re.fullmatch(r"-?\d+(\.\d+)?", value)]
                if len(points) != 4:
                    self.bad("die area", statement)
                    continue
                self.die = (min(points[0], points[2]), min(points[1], points[3]),
                            max(points[0], points[2]), max(points[1], points[3]))
            elif key == "ROW":
                try:
                    self.rows.append((statement[2], float(statement[3]), float(statement[4]),
                                      statement[5], int(statement[7]), int(statement[9]),
                                      float(statement[11]), float(statement[12])))
                except (ValueError, IndexError):
                    self.bad("row", statement)
        if self.dbu is None or self.die is None:
            self.fault(f"{os.path.basename(self.path)}: no UNITS or DIEAREA")
        if not self.rows:
            self.fault(f"{os.path.basename(self.path)}: no rows")
        for section in sorted(self.READ - {"BLOCKAGES"} - self.sections):
            self.fault(f"{os.path.basename(self.path)}: no {section} section")
        if not self.ended:
            self.fault(f"{os.path.basename(self.path)}: no END DESIGN, the file is cut short")

    def read_section(self, tokens, i):
        section = tokens[i]
        count = None
        if tokens[i + 1].isdigit() and tokens[i + 2] == ";":
            count = int(tokens[i + 1])
            i += 3
        else:
            i += 1
        items = 0
        self.sections.add(section)
        while i < len(tokens) and tokens[i] != "END":
            try:
                j = tokens.index(";", i)
            except ValueError:
                self.fault(f"{os.path.basename(self.path)}: section {section} is cut short")
                return len(tokens)
            statement = tokens[i:j]
            i = j + 1
            items += 1
            if section in self.SKIPPED:
                continue
            try:
                getattr(self, "read_" + section.lower())(statement)
            except (ValueError, IndexError, KeyError):
                self.bad(section.lower()[:-1] if section.endswith("S") else section, statement)
        if i + 1 >= len(tokens) or tokens[i + 1] != section:
            self.fault(f"{os.path.basename(self.path)}: section {section} has no end")
        if count is not None and items != count and section not in self.SKIPPED:
            self.fault(f"{os.path.basename(self.path)}: {section} says {count} and holds {items}")
        return i + 2

    def read_components(self, statement):
        if statement[0] != "-":
            raise ValueError
        component = Component(unescape(statement[1]), statement[2])
        k = 3
        while k < len(statement):
            if statement[k] != "+":
                raise ValueError
            word = statement[k + 1]
            if word in ("PLACED", "FIXED", "COVER"):
                if statement[k + 2] != "(" or statement[k + 5] != ")" or statement[k + 6] not in ORIENTS:
                    raise ValueError
                component.status = word
                component.x = float(statement[k + 3]) / self.dbu
                component.y = float(statement[k + 4]) / self.dbu
                component.orient = statement[k + 6]
                k += 7
            elif word == "UNPLACED":
                component.status = word
                k += 2
            elif word in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                k += 3
            elif word == "HALO":
                k += 2
                if statement[k] == "SOFT":
                    k += 1
                component.halo = tuple(float(value) / self.dbu for value in statement[k:k + 4])
                k += 4
            elif word == "ROUTEHALO":
                k += 5
            elif word == "PROPERTY":
                k += 2
                while k < len(statement) and statement[k] != "+":
                    k += 1
            else:
                raise ValueError
        self.components[component.name] = component

    def read_pins(self, statement):
        if statement[0] != "-":
            raise ValueError
        pin = {"name": unescape(statement[1]), "net": None, "direction": None, "use": "SIGNAL",
               "special": False, "ports": []}
        shapes = []
        k = 2
        while k < len(statement):
            if statement[k] != "+":
                raise ValueError
            word = statement[k + 1]
            k += 2
            if word == "NET":
                pin["net"] = unescape(statement[k])
                k += 1
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "DIRECTION":
                pin["direction"] = statement[k]
                k += 1
            elif word == "USE":
                pin["use"] = statement[k]
                k += 1
            elif word == "PORT":
                shapes = []
            elif word == "LAYER":
                layer = statement[k]
                k += 1
                while statement[k] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    k += 2
                if statement[k] != "(" or statement[k + 3] != ")" or statement[k + 4] != "(":
                    raise ValueError
                x0, y0 = float(statement[k + 1]), float(statement[k + 2])
                x1, y1 = float(statement[k + 5]), float(statement[k + 6])
                shapes.append((layer, x0, y0, x1, y1))
                k += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                if statement[k] != "(" or statement[k + 3] != ")" or statement[k + 4] not in ORIENTS:
                    raise ValueError
                x, y = float(statement[k + 1]), float(statement[k + 2])
                pin["ports"].append((shapes, x, y, statement[k + 4]))
                shapes = []
                k += 5
            else:
                raise ValueError
        self.pins[pin["name"]] = pin

    def read_blockages(self, statement):
        if statement[0] != "-":
            raise ValueError
        kind = statement[1]
        rects = []
        k = 2
        while k < len(statement):
            if statement[k] == "RECT":
                if statement[k + 1] != "(" or statement[k + 4] != ")" or statement[k + 5] != "(":
                    raise ValueError
                rects.append(tuple(float(statement[k + offset]) / self.dbu for offset in (2, 3, 6, 7)))
                k += 9
            else:
                k += 1
        if not rects:
            raise ValueError
        self.blockages.extend((kind, "SOFT" in statement, rect) for rect in rects)

    def read_routing(self, statement, k, special):
        """Layers of a wiring statement from its first layer name on."""
        layer = statement[k]
        width = float(statement[k + 1]) if special else 0.0
        shape = None
        k += 2 if special else 1
        while k < len(statement):
            word = statement[k]
            if word == "NEW":
                self.note_layer(layer, width, shape, special)
                layer = statement[k + 1]
                width = float(statement[k + 2]) if special else 0.0
                shape = None
                k += 3 if special else 2
            elif word == "+" and statement[k + 1] == "SHAPE":
                shape = statement[k + 2]
                k += 3
            elif word == "+" and statement[k + 1] in ("STYLE", "MASK"):
                k += 3
            elif word == "+":
                break
            else:
                k += 1
        self.note_layer(layer, width, shape, special)
        return k

    def note_layer(self, layer, width, shape, special):
        if not special:
            self.route_layers.add(layer)
        elif width > 0:
            self.grid_shapes.add((layer, shape))

    def read_nets(self, statement, special=False):
        if statement[0] != "-":
            raise ValueError
        name = unescape(statement[1])
        pins = []
        use = None
        k = 2
        while k < len(statement) and statement[k] == "(":
            end = statement.index(")", k)
            if end - k < 3:
                raise ValueError
            pins.append((unescape(statement[k + 1]), unescape(statement[k + 2])))
            k = end + 1
        while k < len(statement):
            if statement[k] != "+":
                raise ValueError
            word = statement[k + 1]
            k += 2
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if word == "SHIELD":
                    k += 1
                k = self.read_routing(statement, k, special)
            elif word == "USE":
                use = statement[k]
                k += 1
            elif word in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP",
                          "ORIGINAL", "VOLTAGE", "FIXEDBUMP"):
                k += 1
            elif word == "PROPERTY":
                while k < len(statement) and statement[k] != "+":
                    k += 1
            else:
                raise ValueError
        if not special:
            self.nets[name] = (pins, use)

    def read_specialnets(self, statement):
        self.read_nets(statement, special=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def overlap(a, b, margin=1e-4):
    return (a[0] < b[2] - margin and b[0] < a[2] - margin
            and a[1] < b[3] - margin and b[1] < a[3] - margin)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# the check

class Check:
    def __init__(self, block, def_path, setup, build):
        self.block = block
        self.routed_path = None
        self.setup = setup
        self.build = build
        self.fault = Faults(block)
        self.rules = RULES.get(block)
        if self.rules is None:
            self.fault(f"no rules for block {block}")
            return
        self.settings = read_settings(block, setup, self.fault)
        self.macros = {}
        self.layers = []
        self.sites = {}
        self.read_views()
        if not os.path.isfile(def_path):
            self.fault(f"placed DEF {def_path} missing")
            self.design = None
            return
        self.design = Design(def_path, self.fault)
        self.check_masters()

    def setting(self, name):
        if self.settings is None or name not in self.settings:
            self.fault(f"setting {name} missing from {self.setup}")
            return None
        return self.settings[name]

    def read_views(self):
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        cell_lefs = sorted(glob.glob(os.path.join(kit, "sg13g2_stdcell", "lef", "*.lef")))
        tech = [path for path in cell_lefs if "tech" in os.path.basename(path)]
        if not tech or len(cell_lefs) < 2:
            self.fault(f"cell LEFs missing in {kit}/sg13g2_stdcell/lef")
        for path in tech + [path for path in cell_lefs if path not in tech]:
            read_lef(path, self.macros, self.layers, self.sites, self.fault)
        if self.settings is None:
            return
        for cell in tcl_list(self.settings.get("macro_cells", "")):
            read_lef(os.path.join(kit, "sg13g2_sram", "lef", cell + ".lef"),
                     self.macros, self.layers, self.sites, self.fault)
        for view in tcl_list(self.settings.get("block_views", "")):
            read_lef(os.path.join(self.build, view, view + ".lef"),
                     self.macros, self.layers, self.sites, self.fault)

    def check_masters(self):
        missing = sorted({component.master for component in self.design.components.values()
                          if component.master not in self.macros})
        self.fault.many(missing, "master with no LEF view")
        unplaced = [name for name, component in self.design.components.items()
                    if component.status not in ("PLACED", "FIXED", "COVER")]
        self.fault.many(unplaced, "cell not placed")

        # Buffers and clock gates are traced by their pins' directions.
        used = {component.master for component in self.design.components.values()}
        undirected = sorted(f"{master.name}/{pin.name}" for master in self.macros.values()
                            if master.name in used and master.kind == "CORE"
                            for pin in master.pins.values()
                            if pin.use not in ("POWER", "GROUND") and pin.direction is None)
        self.fault.many(undirected, "cell pin with no direction")

    def box(self, component):
        width, height = self.macros[component.master].size
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def is_macro(self, component):
        master = self.macros.get(component.master)
        return master is not None and master.kind == "BLOCK"

    def is_cell(self, component):
        master = self.macros.get(component.master)
        return master is not None and master.kind == "CORE"

    # utilization

    def check_utilization(self):
        limit = self.rules.get("utilization")
        if limit is None:
            return
        setting = self.setting("core_utilization")
        if setting is not None and abs(float(setting) - limit) > 1e-9:
            self.fault(f"core_utilization is {setting}, the floorplan is planned at {limit}")
        design = self.design
        if not design.rows:
            self.fault("no rows, so no core area")
            return
        core = 0.0
        for site, x, y, orient, count_x, count_y, step_x, step_y in design.rows:
            if site not in self.sites:
                self.fault(f"row site {site} has no LEF view")
                return
            width, height = self.sites[site]
            core += count_x * count_y * width * height
        utilization = self.cell_area(design) / core
        info(self.block, f"utilization {utilization:.1%} of {core:.0f} um2 of core (limit {limit:.0%})")
        if utilization > limit + 1e-9:
            self.fault(f"utilization {utilization:.1%} of the core, more than {limit:.0%}")

        # The outline is derived from the routed cell area, so the routed
        # block must come out at the planned figure.
        if self.routed_path is None:
            return
        tolerance = self.rules.get("routed_tolerance")
        if tolerance is None:
            self.fault("no routed utilization is planned for this block")
            return
        routed = Design(self.routed_path, self.fault)
        if routed.die != design.die:
            self.fault("the routed DEF has another die than the placed one")
            return
        # Spares count in the cell area, but the plan is the design's own
        # cells, so the routed figure without them is the one held.
        with_spares = self.cell_area(routed) / core
        utilization = self.cell_area(routed, spares=False) / core
        info(self.block, f"routed utilization {utilization:.1%} of {core:.0f} um2 of core without spares "
             f"and fill (planned {limit:.0%} +- {tolerance:.0%}), {with_spares:.1%} with spares")
        if abs(utilization - limit) > tolerance + 1e-9:
            self.fault(f"routed utilization {utilization:.1%}, not within {tolerance:.0%} of {limit:.0%}")

    def cell_area(self, design, spares=True):
        area = 0.0
        for name, component in design.components.items():
            if not spares and fnmatch.fnmatch(name, SPARE_CELLS):
                continue
            if self.is_cell(component) and not fnmatch.fnmatch(component.master, FILL_CELLS):
                width, height = self.macros[component.master].size
                area += width * height
        return area

    # spare cells

    def check_spares(self):
        share = self.rules.get("spare_share")
        if share is None:
            return
        spares = [name for name in self.design.components
                  if fnmatch.fnmatch(name, SPARE_CELLS) and not fnmatch.fnmatch(name, SPARE_TIES)]
        ties = [name for name in self.design.components if fnmatch.fnmatch(name, SPARE_TIES)]
        logic = sum(1 for name, component in self.design.components.items()
                    if self.is_cell(component) and not fnmatch.fnmatch(name, SPARE_CELLS)
                    and not any(fnmatch.fnmatch(component.master, pattern) for pattern in NOT_LOGIC))
        if not logic:
            self.fault("no logic cells, so no spare share")
            return
        ratio = len(spares) / logic
        info(self.block, f"{len(spares)} spare cells and {len(ties)} ties, {ratio:.2%} of {logic} logic cells "
             f"(planned {share[0]:.0%} to {share[1]:.0%})")
        if not share[0] - 1e-9 <= ratio <= share[1] + 1e-9:
            self.fault(f"spare cells {ratio:.2%} of the logic cells, not within {share[0]:.0%} to {share[1]:.0%}")
        if not spares:
            self.fault("no spare cells")
            return

        # Every input of a spare sits on a tie's net and every output is open.
        connected = {}
        for net, (pins, use) in self.design.nets.items():
            for component, pin in pins:
                connected[(component, pin)] = net
        tie_nets = {connected.get((tie, pin.name)) for tie in ties
                    for pin in self.macros[self.design.components[tie].master].pins.values()
                    if pin.direction == "OUTPUT"}
        loose = []
        for name in spares:
            master = self.macros[self.design.components[name].master]
            for pin in master.pins.values():
                if pin.use in ("POWER", "GROUND"):
                    continue
                net = connected.get((name, pin.name))
                if pin.direction == "INPUT" and (net is None or net not in tie_nets):
                    loose.append(f"{name}/{pin.name} not tied")
                elif pin.direction == "OUTPUT" and net is not None:
                    loose.append(f"{name}/{pin.name} drives {net}")
        self.fault.many(loose, "spare pin")
        if self.rules.get("spare_reach"):
            self.check_spare_reach(spares)
            self.check_spare_column(spares)

    def center(self, name):
        component = self.design.components[name]
        x0, y0, x1, y1 = self.box(component)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def is_register(self, name):
        return bool(REGISTER_MASTERS.search(self.design.components[name].master))

    def cone(self, instance, pin):
        """cells of the fan-in cone of INSTANCE/PIN back to the registers"""
        net_of = {}
        for net, (pins, use) in self.design.nets.items():
            for connection in pins:
                net_of[connection] = net
        cells, seen = set(), set()
        todo = [net_of.get((instance, pin))]
        if todo[0] is None:
            return None
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, driver_pin in self.design.nets[net][0]:
                master = self.macros.get(self.design.components[component].master) \
                    if component in self.design.components else None
                if master is None or master.kind != "CORE" or component in cells:
                    continue
                if master.pins.get(driver_pin) is None or master.pins[driver_pin].direction != "OUTPUT":
                    continue
                if self.is_register(component):
                    continue
                cells.add(component)
                todo += [net_of.get((component, name)) for name, cell_pin in master.pins.items()
                         if cell_pin.direction == "INPUT" and cell_pin.use not in ("POWER", "GROUND")]
        return cells

    def anchors(self, unit, patterns):
        found = set()
        for pattern in tcl_list(patterns):
            cone = re.match(r"^cone:(.+)/([^/]+)$", pattern)
            if cone:
                instances = [name for name in self.design.components if fnmatch.fnmatchcase(name, cone.group(1))]
                for instance in instances:
                    cells = self.cone(instance, cone.group(2))
                    if cells is None:
                        self.fault(f"spare unit {unit}: {instance}/{cone.group(2)} is on no net")
                    else:
                        found |= cells
                if not instances:
                    self.fault(f"spare unit {unit}: no instance {cone.group(1)}")
                continue
            found |= {name for name, component in self.design.components.items()
                      if fnmatch.fnmatchcase(name, pattern) and not fnmatch.fnmatchcase(name, SPARE_CELLS)
                      and self.is_cell(component) and self.is_register(name)}
        return sorted(found)

    def check_spare_column(self, spares):
        # A group in an SRAM channel takes rows from the logic at the SRAM
        # pins, so only the units that spare_column_units names may stand
        # west of the column's east edge and its mouth strip.
        allowed = self.setting("spare_column_units")
        strip = self.setting("sram_mouth_keepout")
        if allowed is None or strip is None:
            return
        allowed = set(tcl_list(allowed))
        srams = self.macro_instances("macro_cells", r"u_sram(\d+)")
        if not srams:
            self.fault("no SRAM, so no column edge for the spares")
            return
        edge = max(self.box(sram)[2] for sram in srams.values()) + float(strip)
        inside = []
        for name in spares:
            group = re.match(r"^spare_(\w+?)\d+_[a-z0-9]+_\d+_\d+$", name)
            unit = group.group(1) if group else None
            if unit in allowed:
                continue
            x, y = self.center(name)
            if x < edge:
                inside.append(f"{name} at ({x:.0f}, {y:.0f}) um, west of {edge:.0f}")
        info(self.block, f"spares outside the SRAM column (east of {edge:.0f} um) but for {', '.join(sorted(allowed))}: "
             f"{len(spares) - len(inside)} of {len(spares)}")
        self.fault.many(inside, "spare in the SRAM column")

    def check_spare_reach(self, spares):
        # A fix crosses from its registers to the group and back, driven by a
        # single-drive spare, so each group of a unit must stand within the
        # reach of the anchors nearest it (Spare cells in the floorplan
        # document).
        reach = self.setting("spare_reach")
        units = self.setting("spare_units")
        if reach is None or units is None:
            return
        reach = float(reach)
        members = {}
        for name in spares:
            group = re.match(r"^spare_(\w+?)_[a-z0-9]+_\d+_\d+$", name)
            if not group:
                self.fault(f"spare {name} names no group")
                continue
            members.setdefault(group.group(1), []).append(name)
        for entry in tcl_list(units):
            fields = tcl_list(entry)
            if len(fields) != 3 or not fields[1].isdigit():
                self.fault(f"spare unit not understood: {entry}")
                continue
            unit, count, patterns = fields[0], int(fields[1]), fields[2]
            anchors = self.anchors(unit, patterns)
            if not anchors:
                self.fault(f"spare unit {unit}: its patterns name no register and no cone")
                continue
            groups = {}
            for index in range(count):
                group = f"{unit}{index}"
                if group not in members:
                    self.fault(f"spare group {group} missing")
                    continue
                points = [self.center(name) for name in members[group]]
                groups[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
            if not groups:
                continue
            nearest = {group: [] for group in groups}
            for anchor in anchors:
                x, y = self.center(anchor)
                group = min(groups, key=lambda name: (groups[name][0] - x) ** 2 + (groups[name][1] - y) ** 2)
                nearest[group].append((x, y))
            for group, points in nearest.items():
                if not points:
                    self.fault(f"spare group {group} has no anchor nearer to it than to another group of {unit}")
                    continue
                cx = sum(x for x, y in points) / len(points)
                cy = sum(y for x, y in points) / len(points)
                distance = max(abs(x - cx) + abs(y - cy) for x, y in map(self.center, members[group]))
                gx, gy = groups[group]
                farthest = max(abs(x - gx) + abs(y - gy) for x, y in points)
                info(self.block, f"spare group {group}: {len(points)} anchors around ({cx:.0f}, {cy:.0f}) um, "
                     f"spares within {distance:.0f} um of them (reach {reach:.0f}), farthest anchor {farthest:.0f} um")
                if distance > reach + 1e-6:
                    self.fault(f"spare group {group} stands {distance:.0f} um from the centroid of its anchors, "
                               f"beyond the reach of {reach:.0f} um")

    # pins

    def pin_edges(self, pin):
        x0, y0, x1, y1 = (value / self.design.dbu for value in self.design.die)
        edges = set()
        boxes = []
        for shapes, x, y, orient in pin["ports"]:
            for layer, sx0, sy0, sx1, sy1 in shapes:
                ax, ay = pin_transform(orient, sx0, sy0)
                bx, by = pin_transform(orient, sx1, sy1)
                box = ((min(ax, bx) + x) / self.design.dbu, (min(ay, by) + y) / self.design.dbu,
                       (max(ax, bx) + x) / self.design.dbu, (max(ay, by) + y) / self.design.dbu)
                boxes.append((layer, box))
                if box[0] <= x0 + 1e-6:
                    edges.add("west")
                if box[2] >= x1 - 1e-6:
                    edges.add("east")
                if box[1] <= y0 + 1e-6:
                    edges.add("south")
                if box[3] >= y1 - 1e-6:
                    edges.add("north")
        return edges, boxes

    def check_pins(self):
        design = self.design
        if not design.pins:
            self.fault("no PINS section or no pins")
            return
        top = self.layer_index(self.rules["signal_top"])
        wrong = []
        for name, pin in sorted(design.pins.items()):
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                continue
            if not pin["ports"]:
                wrong.append(f"pin {name}: not placed")
                continue
            edge = next(edge for pattern, edge in self.rules["pins"] if fnmatch.fnmatchcase(name, pattern))
            edges, boxes = self.pin_edges(pin)
            if edges != {edge}:
                where = " and ".join(sorted(edges)) + (" edge" if edges else "")
                wrong.append(f"pin {name}: on {where or 'no edge'}, expected {edge}")
            for layer, box in boxes:
                if layer not in self.layers:
                    wrong.append(f"pin {name}: layer {layer} is no routing layer")
                elif top is not None and self.layer_index(layer) > top:
                    wrong.append(f"pin {name}: on {layer}, above {self.rules['signal_top']}")
        self.fault.many(wrong)
        middle = self.rules.get("middle_pin")
        if middle:
            pin = design.pins.get(middle)
            if pin is None or not pin["ports"]:
                self.fault(f"pin {middle}: missing")
                return
            edges, boxes = self.pin_edges(pin)
            centre = (boxes[0][1][0] + boxes[0][1][2]) / 2
            die_middle = (design.die[0] + design.die[2]) / 2 / design.dbu
            offset = centre - die_middle
            info(self.block, f"pin {middle} at x = {centre:.2f} um, {offset:+.2f} um from the middle")
            if abs(offset) > self.rules["middle_tolerance"]:
                self.fault(f"pin {middle}: {offset:+.2f} um from the middle of the edge, "
                           f"more than {self.rules['middle_tolerance']} um")

    # macros

    def macro_instances(self, setting_name, pattern):
        found = {}
        names = tcl_list(self.settings.get(setting_name, "")) if self.settings else []
        for component in self.design.components.values():
            if component.master in names:
                match = re.search(pattern, component.name)
                if match is None:
                    self.fault(f"macro {component.name} has no index in its name")
                    continue
                found[int(match.group(1))] = component
        return found

    def check_macros(self):
        design = self.design
        macros = [component for component in design.components.values() if self.is_macro(component)]
        if "tile_orient" not in self.rules:
            if macros:
                self.fault.many([macro.name for macro in macros], "macro in a block planned without macros")
            return
        tiles = self.macro_instances("block_views", r"u_tile(\d+)")
        srams = self.macro_instances("macro_cells", r"u_sram(\d+)")
        for kind, found, expected in (("tile", tiles, self.rules["tile_orient"]),
                                      ("SRAM", srams, self.rules["sram_orient"])):
            if sorted(found) != sorted(expected):
                self.fault(f"{len(found)} {kind}s found ({sorted(found)}), expected {sorted(expected)}")
            for index, orient in sorted(expected.items()):
                component = found.get(index)
                if component is None:
                    continue
                if component.orient != orient:
                    self.fault(f"{component.name} is {component.orient}, expected {orient}")
                if component.status != "FIXED":
                    self.fault(f"{component.name} is {component.status}, expected FIXED")
        info(self.block, "orientations: " + ", ".join(
            f"{component.name} {component.orient}"
            for component in sorted(list(tiles.values()) + list(srams.values()), key=lambda component: component.name)))
        self.check_tile_channels(tiles)
        self.check_sram_channels(srams, macros)
        self.check_keepout(macros)
        self.check_selftest(srams, tiles)

    def check_tile_channels(self, tiles):
        limit = self.rules["tile_channel_max"]
        rows = {}
        for component in tiles.values():
            rows.setdefault(round(component.y, 3), []).append(component)
        widths = []
        for y, row in sorted(rows.items()):
            row.sort(key=lambda component: component.x)
            for west, east in zip(row, row[1:]):
                gap = self.box(east)[0] - self.box(west)[2]
                widths.append(gap)
                if gap < 0:
                    self.fault(f"{west.name} and {east.name} overlap by {-gap:.2f} um")
                elif gap > limit + 1e-6:
                    self.fault(f"channel between {west.name} and {east.name} is {gap:.2f} um, "
                               f"more than {limit} um")
        if len(rows) != 2 or any(len(row) != 3 for row in rows.values()):
            self.fault(f"tiles are not in two rows of three: {[len(row) for row in rows.values()]}")
        if widths:
            info(self.block, f"tile channels {min(widths):.2f} to {max(widths):.2f} um (limit {limit} um)")

    def pin_side(self, component):
        """The side of a placed macro that its signal pins lie on."""
        master = self.macros[component.master]
        width, height = master.size
        points = []
        for pin in master.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            for layer, x0, y0, x1, y1 in pin.rects:
                points.append(transform(component.orient, (x0 + x1) / 2, (y0 + y1) / 2, width, height))
        if not points:
            return None
        box = self.box(component)
        sides = set()
        for x, y in points:
            x, y = x + component.x, y + component.y
            distances = {"south": y - box[1], "north": box[3] - y, "west": x - box[0], "east": box[2] - x}
            sides.add(min(distances, key=distances.get))
        return sides.pop() if len(sides) == 1 else None

    def check_sram_channels(self, srams, macros):
        limit = self.rules["sram_channel_min"]
        core = self.core_box()
        widths = []
        for index, sram in sorted(srams.items()):
            side = self.pin_side(sram)
            if side not in ("north", "south"):
                self.fault(f"{sram.name}: pins on {side or 'several'} sides, expected one long side")
                continue
            box = self.box(sram)
            gap = None
            facing = None
            for other in macros:
                if other is sram:
                    continue
                other_box = self.box(other)
                if other_box[0] >= box[2] or other_box[2] <= box[0]:
                    continue
                distance = other_box[1] - box[3] if side == "north" else box[1] - other_box[3]
                # abutting boxes can differ by a rounding error
                if distance >= -1e-6 and (gap is None or distance < gap):
                    gap, facing = max(distance, 0.0), other
            if gap is None:
                edge = core[3] - box[3] if side == "north" else box[1] - core[1]
                self.fault(f"{sram.name}: pins face the {side} core edge, {edge:.2f} um away, not a channel")
                continue
            widths.append(gap)
            if gap < limit - 1e-6:
                self.fault(f"{sram.name}: pin channel {gap:.2f} um to {facing.name}, less than {limit} um")
        if widths:
            info(self.block, f"SRAM pin channels {min(widths):.2f} to {max(widths):.2f} um (limit {limit} um)")

    def channel_span(self, sram, macros):
        """The pin channel that a placed SRAM faces, as (y0, y1)."""
        side = self.pin_side(sram)
        box = self.box(sram)
        core = self.core_box()
        if side == "north":
            edges = [self.box(other)[1] for other in macros if other is not sram
                     and self.box(other)[1] >= box[3] - 1e-6
                     and not (self.box(other)[0] >= box[2] or self.box(other)[2] <= box[0])]
            return (box[3], min(edges, default=core[3]))
        if side == "south":
            edges = [self.box(other)[3] for other in macros if other is not sram
                     and self.box(other)[3] <= box[1] + 1e-6
                     and not (self.box(other)[0] >= box[2] or self.box(other)[2] <= box[0])]
            return (max(edges, default=core[1]), box[1])
        return None

    def check_selftest(self, srams, tiles):
        """The self-test controller in the interface column, each channel in its SRAM's pin channel."""
        if not self.rules.get("selftest"):
            return
        if not srams or not tiles:
            self.fault("no SRAMs or tiles, so no interface column to hold the self-test")
            return
        cells = [component for component in self.design.components.values() if self.is_cell(component)]
        column_east = max(self.box(sram)[2] for sram in srams.values())
        tiles_west = min(self.box(tile)[0] for tile in tiles.values())
        controller = [component for component in cells if component.name.startswith("u_mbist.")]
        if not controller:
            self.fault("no cell of the self-test controller u_mbist")
        outside = [component.name for component in controller
                   if self.box(component)[0] < column_east - 1e-6 or self.box(component)[2] > tiles_west + 1e-6]
        self.fault.many(outside, f"self-test controller cell outside the interface column "
                                 f"(x {column_east:.2f} to {tiles_west:.2f} um)")
        macros = list(srams.values())
        placed = 0
        for index, sram in sorted(srams.items()):
            members = [component for component in cells
                       if component.name.startswith(f"u_line_store.u_channel{index}.")]
            if not members:
                self.fault(f"no cell of the self-test channel u_line_store.u_channel{index}")
                continue
            span = self.channel_span(sram, macros)
            if span is None:
                self.fault(f"{sram.name}: no pin channel found for u_line_store.u_channel{index}")
                continue
            box = self.box(sram)
            outside = [component.name for component in members
                       if not (box[0] - 1e-6 <= self.box(component)[0] and self.box(component)[2] <= box[2] + 1e-6
                               and span[0] - 1e-6 <= self.box(component)[1]
                               and self.box(component)[3] <= span[1] + 1e-6)]
            self.fault.many(outside, f"cell of u_line_store.u_channel{index} outside the pin channel of "
                                     f"{sram.name} (y {span[0]:.2f} to {span[1]:.2f} um)")
            placed += len(members)
        info(self.block, f"self-test: {len(controller)} controller cells in the interface column, "
                         f"{placed} channel cells in their SRAMs' pin channels")

    def core_box(self):
        boxes = []
        for site, x, y, orient, count_x, count_y, step_x, step_y in self.design.rows:
            width, height = self.sites.get(site, (0.0, 0.0))
            x /= self.design.dbu
            y /= self.design.dbu
            boxes.append((x, y, x + count_x * width, y + count_y * height))
        if not boxes:
            return (0.0, 0.0, 0.0, 0.0)
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def check_keepout(self, macros):
        halo = self.setting("macro_halo")
        if halo is None:
            return
        halo = float(halo)
        design = self.design
        rows = []
        for site, x, y, orient, count_x, count_y, step_x, step_y in design.rows:
            width, height = self.sites[site]
            x /= design.dbu
            y /= design.dbu
            rows.append((x, y, x + count_x * width, y + count_y * height))
        cells = [(component, self.box(component)) for component in design.components.values()
                 if self.is_cell(component)]
        hard = [rect for kind, soft, rect in design.blockages if kind == "PLACEMENT" and not soft]
        for macro in macros:
            box = self.box(macro)
            keepout = grow(box, halo)
            own_halo = macro.halo is not None and min(macro.halo) >= halo - 1e-6
            blocked = [row for row in rows if overlap(row, keepout)]
            if blocked and not own_halo:
                self.fault(f"{macro.name}: {len(blocked)} rows reach into its {halo} um keep-out")
            inside = [component.name for component, cell in cells if overlap(cell, keepout)]
            if inside:
                self.fault(f"{macro.name}: {len(inside)} cells inside its {halo} um keep-out, "
                           f"such as {inside[0]}")
        info(self.block, f"{len(macros)} macros, each with a {halo} um keep-out, "
                         f"{len(hard)} hard placement blockages")

    # routing layers

    def layer_index(self, layer):
        if layer not in self.layers:
            self.fault(f"layer {layer} is not a routing layer of the kit")
            return None
        return self.layers.index(layer)

    def check_layers(self):
        top = self.rules["signal_top"]
        for name in ("signal_layers", "clock_layers"):
            value = self.setting(name)
            if value is None:
                continue
            match = re.fullmatch(r"(\w+)-(\w+)", value.strip())
            if match is None:
                self.fault(f"{name} is '{value}', not LOW-HIGH")
                continue
            high = match.group(2)
            if name == "signal_layers" and high != top:
                self.fault(f"{name} end at {high}, expected {top}")
            elif high in self.layers and self.layers.index(high) > self.layers.index(top):
                self.fault(f"{name} reach {high}, above {top}")
        straps = self.setting("pdn_straps")
        if straps is not None:
            layers = {tcl_list(strap)[0] for strap in tcl_list(straps)}
            extra = self.settings.get("pdn_sram_straps")
            if extra:
                layers.add(tcl_list(extra)[0])
            if layers != self.rules["grid"]:
                self.fault(f"grid layers in the settings are {sorted(layers)}, "
                           f"expected {sorted(self.rules['grid'])}")
        design = self.design
        # The grid generator pads single-cut stacks on the layers between with
        # short DRCFILL shapes, for the layers' minimum area. These are no wires.
        used = {layer for layer, shape in design.grid_shapes if shape not in ("FOLLOWPIN", "DRCFILL")}
        rails = {layer for layer, shape in design.grid_shapes if shape == "FOLLOWPIN"}
        stripes = {layer for layer, shape in design.grid_shapes if shape == "STRIPE"}
        if not design.grid_shapes:
            self.fault("no supply wires in SPECIALNETS")
        if rails - {RAIL_LAYER}:
            self.fault(f"rails on {sorted(rails - {RAIL_LAYER})}, expected {RAIL_LAYER}")
        if used - self.rules["grid"]:
            self.fault(f"grid wires on {sorted(used - self.rules['grid'])}, "
                       f"expected only {sorted(self.rules['grid'])}")
        if self.rules["grid"] - stripes:
            self.fault(f"no grid straps on {sorted(self.rules['grid'] - stripes)}")
        limit = self.layer_index(top)
        high = [layer for layer in design.route_layers
                if limit is not None and layer in self.layers and self.layers.index(layer) > limit]
        if high:
            self.fault(f"signal wires on {sorted(high)}, above {top}")
        info(self.block, f"grid on {', '.join(sorted(used, key=self.layers.index))}, "
                         f"signals up to {top}")

    # scan chains

    def check_scan(self):
        design = self.design
        scan_twins = tcl_list(self.settings.get("scan_twins", "")) if self.settings else []
        scan_masters = set(scan_twins[1::2])
        scan_data = (self.settings or {}).get("scan_data_pin")
        if not scan_masters or not scan_data:
            self.fault("scan_twins or scan_data_pin missing from the kit settings")
            return
        trace = Trace(self, design, scan_masters, scan_data)
        trace.flop_kinds()

        block_chains = {}
        for view in tcl_list(self.settings.get("block_views", "")):
            path = os.path.join(self.build, view, "3_place.def")
            if not os.path.isfile(path):
                self.fault(f"placed DEF {path} of {view} missing, its chains can't be counted")
                continue
            inner = Design(path, self.fault)
            block_chains[view] = Trace(self, inner, scan_masters, scan_data).chains(complete_only=True)

        chains = trace.chains(block_chains=block_chains)
        complete = [chain for chain in chains if chain["out"]]
        through = [chain for chain in complete if chain["blocks"]]
        expected = self.rules["chains"]
        info(self.block, f"{len(complete)} scan chains, {len(through)} of them through hardened blocks, "
                         f"{len(trace.scan_flops)} scan flops")
        if len(complete) != expected:
            self.fault(f"{len(complete)} complete scan chains, expected {expected}")

        on_chain = set()
        for chain in chains:
            on_chain.update(chain["flops"])
            label = f"chain {chain['in']}"
            if chain["problem"]:
                self.fault(f"{label}: {chain['problem']}")
            if chain["count"] > CHAIN_LIMIT:
                self.fault(f"{label}: {chain['count']} flops, more than {CHAIN_LIMIT}")
            domains = chain["domains"]
            if "unknown" in domains:
                self.fault(f"{label}: flops whose clock comes from no clock port")
            elif len(domains) > 1:
                self.fault(f"{label}: flops of several clocks {sorted(domains)}")
            if chain["last"]:
                for pattern in LAST_AVOID:
                    if fnmatch.fnmatchcase(chain["last"], pattern):
                        self.fault(f"{label}: ends on synchronizer stage {chain['last']}")
        limit = self.settings.get("scan_chain_limit")
        if limit is None or int(limit) > CHAIN_LIMIT:
            self.fault(f"scan_chain_limit is {limit}, expected at most {CHAIN_LIMIT}")

        by_in = {chain["in"]: chain for chain in complete}
        for entry in tcl_list(self.settings.get("scan_chains", "")):
            scan_in, scan_out, clock = tcl_list(entry)
            chain = by_in.get(scan_in)
            if chain is None:
                self.fault(f"chain {scan_in}: in the settings, not in the layout")
                continue
            if chain["out"] != scan_out:
                self.fault(f"chain {scan_in}: ends at {chain['out']}, the settings say {scan_out}")
            if chain["domains"] and chain["domains"] != {clock}:
                self.fault(f"chain {scan_in}: clocks {sorted(chain['domains'])}, the settings say {clock}")
        for chain in complete:
            domains = ",".join(sorted(chain["domains"])) or "no clock"
            info(self.block, f"chain {chain['in']} -> {chain['out']}: {chain['count']} flops, {domains}")

        # Spare flops stay off the chains, with every input tied.
        off = sorted(name for name in set(trace.scan_flops) - on_chain
                     if not fnmatch.fnmatch(name, SPARE_CELLS))
        self.fault.many(off, "scan flop on no chain")
        spare_on_chain = sorted(name for name in on_chain if fnmatch.fnmatch(name, SPARE_CELLS))
        self.fault.many(spare_on_chain, "spare flop on a chain")
        self.fault.many(trace.plain_flops, "flop that is no scan flop")
        self.fault.many(trace.latches, "latch, which can't be scanned")


class Trace:
    def __init__(self, check, design, scan_masters, scan_data):
        self.design = design
        self.macros = check.macros
        self.scan_masters = scan_masters
        self.scan_data = scan_data
        self.net_pins = {name: pins for name, (pins, use) in design.nets.items()}
        self.net_of = {(instance, pin): name for name, pins in self.net_pins.items() for instance, pin in pins}
        self.scan_flops = []
        self.plain_flops = []
        self.latches = []
        self.domain_cache = {}
        self.pin_cache = {}
        self.driver_cache = {}

    def master(self, instance):
        component = self.design.components.get(instance)
        return self.macros.get(component.master) if component else None

    def pins_of(self, master, direction):
        key = (master.name, direction)
        if key not in self.pin_cache:
            self.pin_cache[key] = [pin.name for pin in master.pins.values()
                                   if pin.use not in ("POWER", "GROUND") and pin.direction == direction]
        return self.pin_cache[key]

    def driver(self, net):
        """An input port, or a cell's output pin with its master, that drives a net."""
        if net not in self.driver_cache:
            found = None
            for other, other_pin in self.net_pins.get(net, []):
                if other == "PIN":
                    port = self.design.pins.get(other_pin)
                    if port and port["direction"] == "INPUT":
                        found = ("port", other_pin)
                    continue
                master = self.master(other)
                if master and master.kind == "CORE" and other_pin in self.pins_of(master, "OUTPUT"):
                    found = (other, other_pin, master)
            self.driver_cache[net] = found
        return self.driver_cache[net]

    def flop_kinds(self):
        for name, component in self.design.components.items():
            master = self.macros.get(component.master)
            if master is None or master.kind != "CORE":
                continue
            pins = set(master.pins)
            if "CLK" in pins and "GCLK" not in pins and pins & {"Q", "Q_N"}:
                if component.master in self.scan_masters:
                    self.scan_flops.append(name)
                else:
                    self.plain_flops.append(f"{name} ({component.master})")
            elif pins & {"GATE", "GATE_N"} and pins & {"Q", "Q_N"}:
                self.latches.append(f"{name} ({component.master})")

    def passes(self, master):
        """A buffer, inverter or delay cell: one signal input and one output."""
        return (master.kind == "CORE" and len(self.pins_of(master, "INPUT")) == 1
                and len(self.pins_of(master, "OUTPUT")) == 1)

    def successors(self, net, seen=None):
        """Scan inputs, hardened block pins and output ports that a net reaches through buffers."""
        found = []
        seen = seen if seen is not None else set()
        if net in seen:
            return found
        seen.add(net)
        for instance, pin in self.net_pins.get(net, []):
            if instance == "PIN":
                port = self.design.pins.get(pin)
                if port and port["direction"] == "OUTPUT" and pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = self.master(instance)
            if master is None:
                continue
            if master.kind == "BLOCK":
                if pin.startswith("scan_in"):
                    found.append(("block", instance, pin))
                continue
            if self.design.components[instance].master in self.scan_masters and pin == self.scan_data:
                found.append(("flop", instance))
            elif self.passes(master) and pin in self.pins_of(master, "INPUT"):
                output = self.pins_of(master, "OUTPUT")[0]
                next_net = self.net_of.get((instance, output))
                if next_net:
                    found.extend(self.successors(next_net, seen))
        return found

    def domain(self, instance, pin):
        """The clock port that reaches a clock pin through buffers and clock gates."""
        key = (instance, pin)
        if key in self.domain_cache:
            return self.domain_cache[key]
        result = None
        net = self.net_of.get(key)
        for _ in range(200):
            if net is None:
                break
            driver = self.driver(net)
            if driver is None:
                break
            if driver[0] == "port":
                result = driver[1] if driver[1] in CLOCK_PORTS else None
                break
            other, other_pin, master = driver
            if other_pin == "GCLK":
                net = self.net_of.get((other, "CLK"))
            elif self.passes(master):
                net = self.net_of.get((other, self.pins_of(master, "INPUT")[0]))
            else:
                break
        self.domain_cache[key] = result
        return result

    def chains(self, block_chains=None, complete_only=False):
        block_chains = block_chains or {}
        chains = []
        starts = sorted((name for name, pin in self.design.pins.items()
                         if name.startswith("scan_in") and pin["direction"] == "INPUT"),
                        key=lambda name: int(re.sub(r"\D", "", name) or 0))
        for start in starts:
            chain = {"in": start, "out": None, "flops": [], "count": 0, "domains": set(),
                     "last": None, "blocks": [], "problem": None}
            net = self.net_of.get(("PIN", start))
            visited = set()
            while True:
                found = self.successors(net) if net else []
                if len(found) != 1:
                    where = f"after {chain['last']}" if chain["last"] else "at its input"
                    chain["problem"] = (f"stops {where}" if not found else
                                        f"forks {where} to {len(found)} scan inputs")
                    break
                kind = found[0][0]
                if kind == "port":
                    chain["out"] = found[0][1]
                    break
                if kind == "flop":
                    instance = found[0][1]
                    if instance in visited:
                        chain["problem"] = f"loops back to {instance}"
                        break
                    visited.add(instance)
                    chain["flops"].append(instance)
                    chain["count"] += 1
                    chain["last"] = instance
                    clock = self.domain(instance, "CLK")
                    chain["domains"].add(clock or "unknown")
                    net = self.net_of.get((instance, "Q")) or self.net_of.get((instance, "Q_N"))
                    continue
                instance, pin = found[0][1], found[0][2]
                view = self.design.components[instance].master
                inner = {chain_in["in"]: chain_in for chain_in in block_chains.get(view, [])}
                part = inner.get(pin)
                if part is None or part["out"] is None:
                    chain["problem"] = f"enters {instance}/{pin}, which has no complete chain from it"
                    break
                chain["blocks"].append(instance)
                chain["count"] += part["count"]
                chain["last"] = None
                for clock in part["domains"]:
                    outer = self.domain(instance, clock) if clock in CLOCK_PORTS else None
                    chain["domains"].add(outer or "unknown")
                net = self.net_of.get((instance, part["out"]))
            if chain["out"] or not complete_only:
                chains.append(chain)
        return chains


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan, pins and scan chains of a placed block.")
    parser.add_argument("block", choices=sorted(RULES))
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/BLOCK/3_place.def)")
    parser.add_argument("--setup", help="block settings (default flow/BLOCK/setup.tcl)")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--routed", help="routed DEF, whose utilization is held to the plan too")
    arguments = parser.parse_args()
    def_path = arguments.def_path or os.path.join(arguments.build, arguments.block, "3_place.def")
    setup = arguments.setup or os.path.join("flow", arguments.block, "setup.tcl")

    check = Check(arguments.block, def_path, setup, arguments.build)
    check.routed_path = arguments.routed
    if check.rules is not None and check.design is not None and check.settings is not None:
        for step in (check.check_utilization, check.check_pins, check.check_macros,
                     check.check_layers, check.check_scan, check.check_spares):
            try:
                step()
            except Exception as error:
                check.fault(f"{step.__name__} stopped: {type(error).__name__}: {error}")
    if check.fault.count:
        print(f"{arguments.block}: floorplan check failed with {check.fault.count} faults")
        return 1
    print(f"{arguments.block}: floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
