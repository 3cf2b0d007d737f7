#!/usr/bin/env python3
"""Split a sign-off run's workload power by unit and class, top and tile."""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

TOLERANCE_MW = 0.1
CLASSES = ["clock", "register", "combinational", "sram", "leakage"]
CLASS_TITLES = ["Clock", "Register", "Comb.", "SRAM", "Leakage"]

TOP_UNITS = [
    (r"u_tile\d+$", "six tiles"),
    (r"(u_mbist\.|u_line_store\.u_channel\d+\.|u_apb\.u_mbist_apb\.)", "memory self-test"),
    (r"u_line_store\.", "nine SRAMs (line store)"),
    (r"u_window\.", "window band"),
    (r"u_ingest\.", "ingest"),
    (r"(u_center|u_reduce|u_divide)\.", "center, reduction, divide"),
    (r"(u_output\.|u_eco_lr_)", "output"),
    (r"(u_apb|u_apb_reset|u_settings_rx|u_status_tx)\.", "APB"),
    (r"u_core_reset\.", "rest"),
    (r"spare_line_store", "nine SRAMs (line store)"),
    (r"spare_ingest", "ingest"),
    (r"spare_prepass", "prepass"),
    (r"spare_reduce_divide", "center, reduction, divide"),
    (r"spare_output", "output"),
    (r"spare_(apb|settings_status)", "APB"),
    (r"(input|output)\d+$", "rest"),
]
TOP_ORDER = ["six tiles", "nine SRAMs (line store)", "window band", "ingest", "prepass",
             "center, reduction, divide", "output", "APB", "memory self-test", "decap cells", "rest"]

# cells of the layout alone, which the netlist leaves out
PHYSICAL = ("sg13g2_fill", "sg13g2_decap")

TILE_UNITS = [
    (r"tap\[\d+\]\.", "tap multipliers tap[*]"),
    (r"taps_e5\[", "taps_e5 registers"),
    (r"u_red\.", "u_red"),
    (r"u_green\.", "u_green"),
    (r"u_blue\.", "u_blue"),
    (r"u_weight\.", "u_weight"),
    (r"(input|output)\d+$", "other"),
]
TILE_ORDER = ["tap multipliers tap[*]", "taps_e5 registers", "u_red", "u_green", "u_blue",
              "u_weight", "clock tree", "other"]


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} missing")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(open(need(path)).read())
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attrs[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following != "(":
            raise Failure(f"{path}: unexpected '{token}'")
        end = tokens.index(")", position)
        raw = "".join(tokens[position + 2:end])
        args = [arg.strip('"') for arg in re.findall(r'"[^"]*"|[^,]+', raw)]
        if end + 1 < len(tokens) and tokens[end + 1] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = end + 2
        else:
            stack[-1].attrs[token] = args
            position = end + 1
    return root


def table(group):
    values = [float(value) for arg in group.attrs["values"] for value in arg.replace("\\", "").split(",")]
    if "index_1" not in group.attrs:
        return ([], values)
    index = [float(value) for value in group.attrs["index_1"][0].split(",")]
    return (index, values)


def lookup(entry, slew):
    index, values = entry
    if not index:
        return values[0]
    if len(values) != len(index):
        raise Failure("an input pin's power table with more than one index")
    step = 1
    while step < len(index) - 1 and index[step] < slew:
        step += 1
    low, high = index[step - 1], index[step]
    return values[step - 1] + (values[step] - values[step - 1]) * (slew - low) / (high - low)


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.register = bool(group.find("ff") or group.find("latch"))
        self.gate = "clock_gating_integrated_cell" in group.attrs
        self.directions = {}
        self.clock_pins = set()
        self.pin_power = {}
        pins = [(pin, pin.args[0]) for pin in group.find("pin")]
        for bus in group.find("bus"):
            for pin in bus.find("pin") or [bus]:
                pin.attrs.setdefault("direction", bus.attrs.get("direction"))
                pins.append((pin, bus.args[0]))
            self.directions[bus.args[0]] = bus.attrs.get("direction")
        for pin, name in pins:
            self.directions.setdefault(name, pin.attrs.get("direction"))
            if pin.attrs.get("clock") == "true":
                self.clock_pins.add(name)
            powers = []
            for power in pin.find("internal_power"):
                if "related_pin" in power.attrs:
                    continue
                energies = [table(edge) for kind in ("rise_power", "fall_power") for edge in power.find(kind)]
                powers.append((power.attrs.get("when", ""), energies))
            self.pin_power[name] = powers
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        self.repeater = (not self.register and not self.gate and len(inputs) == 1 and len(outputs) == 1)


def clock_pin(cell):
    for pin in ("CLK", "A_CLK", "clk"):
        if pin in cell.clock_pins:
            return pin
    return sorted(cell.clock_pins)[0]


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).find("library"):
            for group in library.find("cell"):
                cells[group.args[0]] = Cell(group)
    return cells


# when conditions, with every pin taken as independent, as the power check does

def probability(expression, duty):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&|+^]|'", expression)
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - term()
        if token == "(":
            value = either()
            position += 1
            return value
        if token not in duty:
            raise Failure(f"no activity for pin {token} in '{expression}'")
        return duty[token]

    def both():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] in "*&":
            position += 1
            value *= term()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            other = both()
            value = value + other - value * other
        return value

    return either() if tokens else 1.0


def pin_power(cell, pin, duty, density, slew, when_filter=None):
    total = 0.0
    for when, energies in cell.pin_power.get(pin, []):
        if when_filter and not when_filter(when):
            continue
        energy = sum(lookup(entry, slew) for entry in energies) / max(len(energies), 1)
        total += energy * probability(when, duty) * density
    return total * 1e-12


# run folders

def read_report(folder):
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_slew_ps"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{folder}/report.json has no figure {key}")
    return report


def read_power_script(folder):
    text = open(need(os.path.join(folder, "power", "power.tcl"))).read()
    libraries = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not libraries:
        raise Failure(f"{folder}/power/power.tcl names no libraries")
    paths = []
    for path in re.findall(r'"([^"]+)"', libraries.group(1)):
        local = os.path.join(folder, "power", os.path.basename(path))
        paths.append(local if os.path.isfile(local) else need(path))
    return paths


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: header not understood")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}: line {number} not understood: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path}: line {number} does not add up: {fields[0]}")
            if fields[0] in rows:
                raise Failure(f"{path}: instance {fields[0]} given twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no pin activity")
    return activity


def read_clocks(folder):
    path = need(os.path.join(folder, "power", "mode.sdc"))
    clocks = re.findall(r"create_clock .*\[get_ports \{?([\w\[\]]+)\}?\]", open(path).read())
    if not clocks:
        raise Failure(f"{path}: no clock on a port")
    return clocks


NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+")


def read_netlist(folder):
    path = need(os.path.join(folder, "layout", "final.v"))
    instances = {}
    for statement in open(path).read().split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("module", "wire", "input", "output", "inout",
                                                             "endmodule", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: statement not understood: {statement[:80]}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", match.group(3)):
            pins[pin] = [net.lstrip("\\") for net in NET.findall(expression) if "'" not in net]
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


# connectivity

class Design:
    def __init__(self, folder, cells):
        self.netlist = read_netlist(folder)
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.netlist.items():
            if cell not in cells:
                raise Failure(f"no Liberty for cell {cell} of {name}")
            for pin, nets in pins.items():
                direction = cells[cell].directions.get(pin)
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def outputs(self, name):
        cell, pins = self.netlist[name]
        return [net for pin, nets in pins.items() if self.cells[cell].directions.get(pin) == "output" for net in nets]

    def inputs(self, name):
        cell, pins = self.netlist[name]
        return [net for pin, nets in pins.items() if self.cells[cell].directions.get(pin) != "output" for net in nets]

    def trace_clocks(self, roots, unit_of):
        """Sinks below every cell of the clock network, by unit."""
        network = {}

        def below(net):
            counts = collections.Counter()
            for name, pin in self.loads.get(net, []):
                cell = self.cells[self.netlist[name][0]]
                if cell.gate and pin in cell.clock_pins or cell.repeater and not cell.register:
                    if name not in network:
                        network[name] = collections.Counter()
                        for out in self.outputs(name):
                            network[name].update(below(out))
                    counts.update(network[name])
                else:
                    counts[unit_of(name)] += 1
            return counts

        sinks = collections.Counter()
        self.root_of = {}
        for root in roots:
            sinks.update(below(root))
            work = [root]
            while work:
                for name, pin in self.loads.get(work.pop(), []):
                    if name in network:
                        work.extend(self.outputs(name))
                    else:
                        self.root_of.setdefault(name, root)
        return network, sinks


def attribute(design, units, skip):
    """Give every unnamed cell the unit of its loads, or else of its drivers."""
    cells = design.cells
    pending = [name for name in design.netlist if name not in units and name not in skip]

    def vote(name, forward):
        if forward:
            neighbours = [design.driver[net] for net in design.inputs(name) if net in design.driver]
        else:
            neighbours = [load for net in design.outputs(name) for load in design.loads.get(net, [])]
        counter = collections.Counter(units[other] for other, _ in neighbours if other in units and other not in skip)
        return counter.most_common(1)[0][0] if counter else None

    for forward in (False, True):
        changed = True
        while changed:
            changed = False
            for name in pending:
                if name in units or cells[design.netlist[name][0]].register:
                    continue
                unit = vote(name, forward)
                if unit:
                    units[name] = unit
                    changed = True
        pending = [name for name in pending if name not in units]
    return pending


def prepass_cone(design, sink_pin_name):
    """Combinational cells that only feed the tiles' blur pins."""
    roots = {net for name, (cell, pins) in design.netlist.items() if cell == "dof_tile"
             for net in pins.get(sink_pin_name, [])}
    cone = set()
    work = list(roots)
    while work:
        net = work.pop()
        if net not in design.driver:
            continue
        name = design.driver[net][0]
        cell = design.cells[design.netlist[name][0]]
        if name in cone or cell.register or cell.gate or design.netlist[name][0] == "dof_tile":
            continue
        cone.add(name)
        work.extend(design.inputs(name))
    changed = True
    while changed:
        changed = False
        for name in list(cone):
            for net in design.outputs(name):
                if net in roots:
                    continue
                if any(other not in cone for other, _ in design.loads.get(net, [])):
                    cone.discard(name)
                    changed = True
                    break
    return cone


# breakdown

class Level:
    def __init__(self, folder, rules, order, clock_unit=None):
        self.folder = folder
        self.report = read_report(folder)
        self.power_mw = self.report["figures"]["power_mw"]
        self.slew_ns = self.report["figures"]["clock_slew_ps"] / 1000.0
        self.cells = read_cells(read_power_script(folder))
        self.rows = read_instances(folder)
        self.activity = read_activity(folder)
        self.clocks = read_clocks(folder)
        self.design = Design(folder, self.cells)
        self.order = order
        self.units = {}
        for name in self.design.netlist:
            for pattern, unit in rules:
                if re.match(pattern, name):
                    self.units[name] = unit
                    break
            else:
                if self.cells[self.design.netlist[name][0]].register:
                    self.units[name] = order[-1]
        self.check_rows()
        self.clock_unit = clock_unit
        self.split()

    def check_rows(self):
        for name, (cell, _) in self.design.netlist.items():
            if name not in self.rows:
                raise Failure(f"{self.folder}: no row for instance {name}")
            if self.rows[name][0] != cell:
                raise Failure(f"{self.folder}: row {name} is a {self.rows[name][0]}, the layout has a {cell}")
        for name, row in self.rows.items():
            if name not in self.design.netlist and not row[0].startswith(PHYSICAL):
                raise Failure(f"{self.folder}: row {name} is not in the layout's netlist")

    def pin_activity(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise Failure(f"{self.folder}: no activity for pin {key}")
        return self.activity[key]

    def duties(self, name):
        cell = self.cells[self.design.netlist[name][0]]
        return {pin: self.activity.get(f"{name}.{pin}", (0.0, 0.0))[1] for pin in cell.directions}

    def clock_share(self, name, slew=None, when_filter=None):
        cell = self.cells[self.design.netlist[name][0]]
        density = self.pin_activity(name, clock_pin(cell))[0]
        return pin_power(cell, clock_pin(cell), self.duties(name), density, slew or self.slew_ns, when_filter)

    def split(self):
        design = self.design
        if self.clock_unit is None:
            for name in prepass_cone(design, "tap_blur"):
                self.units[name] = "prepass"
        unit_of = lambda name: self.units.get(name, self.order[-1])
        self.network, self.sinks = design.trace_clocks(self.clocks, unit_of)
        skip = {name for name, (cell, _) in design.netlist.items() if cell == "dof_tile"}
        skip |= set(self.network)
        for name in self.network:
            if not self.cells[design.netlist[name][0]].gate:
                self.units.pop(name, None)
        self.unattributed = attribute(design, self.units, skip)
        self.table = collections.defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
        self.kinds = collections.Counter()
        self.clipped = 0.0
        self.share_by_unit = collections.Counter()
        for name, (cell_name, internal, switching, leakage, total) in self.rows.items():
            cell = self.cells.get(cell_name)
            dynamic = internal + switching
            if name not in design.netlist:
                # decaps leak, and fill cells draw nothing
                if total:
                    self.kinds["decap cells"] += 1
                    self.table["decap cells"]["combinational"] += dynamic
                    self.table["decap cells"]["leakage"] += leakage
                continue
            if name in self.network and not cell.gate:
                self.kinds["clock buffers"] += 1
                sinks = self.network[name]
                count = sum(sinks.values())
                for unit, number in sinks.items():
                    target = self.clock_unit or unit
                    self.table[target]["clock"] += dynamic * number / count
                    self.table[target]["leakage"] += leakage * number / count
                continue
            unit = self.units.get(name, self.order[-1])
            if cell.gate:
                self.kinds["clock gates"] += 1
                unit = self.clock_unit or unit
                self.table[unit]["clock"] += dynamic
            elif cell.register:
                self.kinds["registers"] += 1
                share = self.clock_share(name)
                if share > internal:
                    self.clipped += share - internal
                    share = internal
                self.share_by_unit[unit] += share
                self.table[unit]["clock"] += share
                self.table[unit]["register"] += dynamic - share
            elif cell_name.startswith("RM_"):
                self.kinds["SRAMs"] += 1
                idle = self.clock_share(name, when_filter=lambda when: re.match(r"\s*!\s*A_MEN", when))
                self.table[unit]["clock"] += idle
                self.table[unit]["sram"] += dynamic - idle
            else:
                self.table[unit]["combinational"] += dynamic
            self.table[unit]["leakage"] += leakage
        self.total_w = sum(row[4] for row in self.rows.values())
        split_w = sum(sum(classes.values()) for classes in self.table.values())
        if abs(split_w - self.total_w) * 1e3 > 1e-6:
            raise Failure(f"{self.folder}: the split gives {split_w * 1e3:.4f} mW of {self.total_w * 1e3:.4f} mW")
        unknown = set(self.table) - set(self.order)
        if unknown:
            raise Failure(f"{self.folder}: units outside the table: {', '.join(sorted(unknown))}")

    def idle_flops_check(self):
        """Flops whose data never moves: their internal power is all clock pin."""
        ratios = []
        for name, (cell_name, internal, *_rest) in self.rows.items():
            cell = self.cells.get(cell_name)
            if not cell or not cell.register or name not in self.design.netlist:
                continue
            pins = [pin for pin in cell.directions if pin not in cell.clock_pins and pin != "RESET_B"]
            if all(self.activity.get(f"{name}.{pin}", (1.0, 0))[0] == 0.0 for pin in pins) and internal > 0:
                ratios.append(self.clock_share(name) / internal)
        return ratios


# tables

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def mw(value_w):
    return f"{value_w * 1e3:.2f}"


def class_table(level, first, order):
    rows = []
    for unit in order:
        classes = level.table.get(unit, dict.fromkeys(CLASSES, 0.0))
        rows.append([unit] + [mw(classes[key]) for key in CLASSES] + [mw(sum(classes.values()))])
    totals = [sum(level.table.get(unit, {}).get(key, 0.0) for unit in order) for key in CLASSES]
    rows.append(["total"] + [mw(value) for value in totals] + [mw(sum(totals))])
    return rst_table([first] + CLASS_TITLES + ["Total"], rows)


def register_table(level, order):
    rows = []
    for unit in order:
        flops = [name for name, (cell, _) in level.design.netlist.items()
                 if level.cells[cell].register and level.units.get(name, order[-1]) == unit
                 and name in level.design.root_of]
        if not flops:
            continue
        clocked = changed = still = 0.0
        for name in flops:
            cell = level.cells[level.design.netlist[name][0]]
            root = level.design.root_of[name]
            frequency = level.activity[root][0] / 2
            clocked += level.pin_activity(name, clock_pin(cell))[0] / (2 * frequency)
            density = level.activity.get(f"{name}.Q", (0.0, 0.0))[0]
            changed += density / frequency
            still += density == 0.0
        rows.append([unit, len(flops), f"{100 * clocked / len(flops):.1f}", f"{100 * changed / len(flops):.1f}",
                     int(still), mw(level.share_by_unit[unit])])
    return rst_table(["Unit", "Registers", "Clocked %", "Changed %", "Never change", "Clock pins mW"], rows)


def gate_table(level, frequency):
    rows = []
    for name, (cell, pins) in sorted(level.design.netlist.items()):
        if not level.cells[cell].gate:
            continue
        out = level.pin_activity(name, "GCLK")[0]
        enable = level.activity.get(f"{name}.GATE", (0.0, 0.0))[1]
        rows.append([name, f"{100 * out / (2 * frequency):.1f}", f"{100 * enable:.1f}"])
    return rst_table(["Clock gate", "Clock passed %", "Enable high %"], rows)


def sram_table(level, frequency):
    rows = []
    for name, (cell_name, pins) in sorted(level.design.netlist.items()):
        if not cell_name.startswith("RM_"):
            continue
        duty = level.duties(name)
        cell = level.cells[cell_name]
        energy = {}
        for when, energies in cell.pin_power.get("A_CLK", []):
            energy[re.sub(r"\s+", "", when)] = sum(lookup(entry, level.slew_ns) for entry in energies)
        row = level.rows[name]
        rows.append([name.split(".")[1], f"{100 * duty['A_MEN']:.1f}", f"{100 * duty['A_WEN']:.1f}",
                     f"{100 * duty['A_REN']:.1f}", f"{energy.get('A_MEN&!A_WEN&A_REN', 0):.1f}",
                     f"{energy.get('A_MEN&A_WEN&A_REN', 0):.1f}", mw(row[1] + row[2])])
    return rst_table(["SRAM", "MEN %", "WEN %", "REN %", "Read pJ", "Write pJ", "Power mW"], rows)


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="sign-off run folder of sylhet_dof")
    parser.add_argument("tile", help="sign-off run folder of dof_tile")
    parser.add_argument("--out", required=True, help="RST document to write")
    parser.add_argument("--runs", default="", help="run names of top and tile, as 'F46 F44'")
    parser.add_argument("--top-alone", action="store_true",
                        help="the top's run is a power check alone, which counts no tile: the tiles are added here")
    options = parser.parse_args()
    top_run, tile_run = (options.runs.split() + ["", ""])[:2]

    try:
        top = Level(options.top, TOP_UNITS, TOP_ORDER)
        tile = Level(options.tile, TILE_UNITS, TILE_ORDER, clock_unit="clock tree")

        tile_count = sum(1 for cell, _ in top.design.netlist.values() if cell == "dof_tile")
        counted = [float(value) for note in top.report.get("checks", {}).get("power", {}).get("notes", [])
                   for value in re.findall(r"each dof_tile counts with the ([\d.]+) mW", note)]
        if options.top_alone:
            if counted:
                raise Failure(f"{options.top}/report.json: its power counts each tile already, not a top alone")
        elif len(counted) != 1:
            raise Failure(f"{options.top}/report.json: no note of the power each tile counts with")
        elif abs(counted[0] - tile.power_mw) > 0.01:
            raise Failure(f"the top counts each tile at {counted[0]} mW, the tile run gives {tile.power_mw:.2f} mW")
        tile_mw = tile.total_w * 1e3
        if abs(tile_mw - tile.power_mw) > TOLERANCE_MW:
            raise Failure(f"tile: the instances give {tile_mw:.2f} mW, the sign-off {tile.power_mw:.2f} mW")
        top_mw = top.total_w * 1e3 + tile_count * tile.power_mw
        top_signoff = top.power_mw + (tile_count * tile.power_mw if options.top_alone else 0.0)
        if abs(top_mw - top_signoff) > TOLERANCE_MW:
            raise Failure(f"top: the instances and {tile_count} tiles give {top_mw:.2f} mW, "
                          f"the sign-off {top_signoff:.2f} mW")
    except Failure as failure:
        print(f"power breakdown: FAIL {failure}")
        return 1

    clock_top = top.activity[top.clocks[0]][0] / 2
    clock_tile = tile.activity[tile.clocks[0]][0] / 2
    tile_share = tile_count * tile.power_mw
    ratios = top.idle_flops_check() + tile.idle_flops_check()
    at_limit = sum(top.clock_share(name, 0.150) for name, (cell, _) in top.design.netlist.items()
                   if top.cells[cell].register)
    at_slew = sum(top.share_by_unit.values())

    top_label = f"run {top_run}" if top_run else options.top
    tile_label = f"run {tile_run}" if tile_run else options.tile
    out = [f".. Generated by scripts/power_breakdown.py from {top_label} (instances.tsv sha256 "
           f"{digest(os.path.join(options.top, 'power', 'instances.tsv'))}) and {tile_label} (instances.tsv sha256 "
           f"{digest(os.path.join(options.tile, 'power', 'instances.tsv'))}); do not edit.", ""]

    out += ["Totals", "~~~~~~", ""]
    out.append(rst_table(["Level", "mW", "Source"], [
        ["top's own cells", f"{top.total_w * 1e3:.2f}", f"instances.tsv of {top_label}"],
        [f"{tile_count} tiles", f"{tile_share:.2f}", f"{tile_count} x {tile.power_mw:.2f} mW, power_mw of {tile_label}"],
        ["total", f"{top_mw:.2f}", f"power_mw of {top_label} is {top.power_mw:.2f}"
         + (f", without the tiles" if options.top_alone else "")],
        ["tile's own cells", f"{tile_mw:.2f}", f"instances.tsv of {tile_label}, power_mw {tile.power_mw:.2f}"],
    ]))
    out += [f"Each level reconciles to its sign-off figure within {TOLERANCE_MW} mW.", ""]

    out += ["Top by unit and class", "~~~~~~~~~~~~~~~~~~~~~", ""]
    out += [f"Top's own cells in mW, {top_label}. The row of the tiles holds only the top's clock buffers that "
            f"drive their clock pins; the tiles themselves add {tile_share:.2f} mW.", ""]
    out.append(class_table(top, "Unit", TOP_ORDER))

    out += ["Tile by part and class", "~~~~~~~~~~~~~~~~~~~~~~", ""]
    out += [f"One tile in mW, {tile_label}, at the activity of the tile's own testbench.", ""]
    out.append(class_table(tile, "Part", TILE_ORDER))

    out += ["Clock network", "~~~~~~~~~~~~~", ""]
    out += ["Leaf buffers drive registers, SRAMs or tiles directly. A single-load buffer drives exactly one "
            "other buffer or gate of the tree, as a delay does.", ""]
    rows = []
    for label, level in ((top_label, top), (tile_label, tile)):
        buffers = [name for name in level.network if not level.cells[level.design.netlist[name][0]].gate]
        loads = {name: [load for net in level.design.outputs(name) for load, _ in level.design.loads.get(net, [])]
                 for name in buffers}
        leaves = [name for name in buffers if any(load not in level.network for load in loads[name])]
        direct = sum(1 for name in leaves for load in loads[name] if load not in level.network)
        single = [name for name in buffers if len(loads[name]) == 1 and loads[name][0] in level.network]
        rows.append([label, len(buffers), level.kinds["clock gates"], sum(level.sinks.values()), len(leaves),
                     f"{direct / len(leaves):.1f}", len(single), mw(sum(level.rows[name][4] for name in single)),
                     mw(sum(level.rows[name][1] for name in buffers)), mw(sum(level.rows[name][2] for name in buffers)),
                     mw(sum(level.rows[name][4] for name in buffers))])
    out.append(rst_table(["Run", "Buffers", "Gates", "Sinks", "Leaves", "Sinks a leaf", "Single-load",
                          "Single mW", "Internal mW", "Switching mW", "Buffers mW"], rows))
    out.append(rst_table(["Top unit", "Sinks"], [[unit, top.sinks.get(unit, 0)] for unit in TOP_ORDER]))
    out += [f"Registers' clock pins are taken from the Liberty's internal power of the clock pin at "
            f"{top.slew_ns * 1000:.1f} ps (the runs' clock_slew_ps), weighted by the state of every other pin. "
            f"At 150 ps the top's registers' clock pins would take {at_limit * 1e3:.2f} mW instead of "
            f"{at_slew * 1e3:.2f} mW. On the {len(ratios)} registers whose data pins never toggle, the "
            f"estimate is {100 * min(ratios):.1f}% to {100 * max(ratios):.1f}% (mean "
            f"{100 * sum(ratios) / len(ratios):.1f}%) of their whole internal power. An SRAM's clock pin "
            f"counts as clock only in the states with A_MEN low; its accesses stay in the SRAM class.", ""]

    out += ["Register activity", "~~~~~~~~~~~~~~~~~", ""]
    out += [f"Clocked is the share of its clock's edges that reach a register, changed the share of those "
            f"clocks in which its output changes, both averaged over the unit's clocked registers (spares "
            f"left out, {top_label} at {clock_top / 1e6:.1f} MHz and pclk, "
            f"{tile_label} at {clock_tile / 1e6:.1f} MHz).", ""]
    out.append(register_table(top, TOP_ORDER))
    out.append(register_table(tile, TILE_ORDER))

    out += ["Clock gates", "~~~~~~~~~~~", ""]
    out.append(gate_table(tile, clock_tile))
    out.append(gate_table(top, clock_top))

    out += ["SRAM enables", "~~~~~~~~~~~~", ""]
    beats = top.activity["s_axis_tvalid"][1]
    outputs = top.activity["m_axis_tvalid"][1]
    out += [f"Input beats arrive in {100 * beats:.1f}% of clocks and output beats leave in "
            f"{100 * outputs:.1f}% ({top_label}). Energies are those of one rising clock edge in the "
            f"Liberty at {top.slew_ns * 1000:.1f} ps.", ""]
    out.append(sram_table(top, clock_top))
    left = [(level, sum(level.rows[name][4] for name in level.unattributed)) for level in (top, tile)]
    out += [f"Cells that no connection gives a unit (spares and ties): {len(top.unattributed)} at the top "
            f"({left[0][1] * 1e3:.3f} mW) and {len(tile.unattributed)} in the tile ({left[1][1] * 1e3:.3f} mW), "
            f"counted in the last row.", ""]

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"power breakdown: PASS top {top_mw:.2f} mW against {top.power_mw:.2f}, "
          f"tile {tile_mw:.2f} mW against {tile.power_mw:.2f}, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
