#!/usr/bin/env python3
"""Flops that scan capture loads from SRAM outputs: sram_capture_flops.py NETLIST [options]"""

import argparse
import hashlib
import itertools
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
DEFAULT_LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"),
]


class Failure(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, path):
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise Failure(f"{path}: unparsed Liberty at character {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("//"):
            continue
        tokens.append(token)
    if position != len(text):
        raise Failure(f"{path}: unparsed Liberty at character {position}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    if not os.path.isfile(path):
        raise Failure(f"Liberty {path} not found")
    tokens = liberty_tokens(open(path, errors="replace").read(), path)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def expect(position, wanted):
        if position >= count or tokens[position] != wanted:
            raise Failure(f"{path}: unparsed Liberty near token {position} ({' '.join(tokens[max(0, position - 3):position + 3])})")

    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces in Liberty")
            stack.pop()
            index += 1
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if token == ";":
            index += 1
            continue
        if index + 1 >= count:
            raise Failure(f"{path}: Liberty ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            if index + 2 >= count:
                raise Failure(f"{path}: Liberty ends inside a statement")
            stack[-1].attrs[token] = unquote(tokens[index + 2])
            index += 3
            if index < count and tokens[index] == ";":
                index += 1
        elif following == "(":
            args = []
            position = index + 2
            while position < count and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            expect(position, ")")
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(token, args)
                if position < count and tokens[position] == ";":
                    position += 1
            index = position
        else:
            raise Failure(f"{path}: unparsed Liberty near token {index} ({' '.join(tokens[max(0, index - 3):index + 3])})")
    if len(stack) != 1:
        raise Failure(f"{path}: Liberty ends inside a group")
    libraries = root.children("library")
    if not libraries:
        raise Failure(f"{path}: no library group")
    return libraries[0]


# Boolean functions of Liberty pins

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"unparsed Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    # Two operands side by side are ANDed.
    spaced = []
    for token in tokens:
        if spaced and spaced[-1] not in "!*&+|^(" and token not in "*&+|^)'":
            spaced.append("*")
        spaced.append(token)
    tokens = spaced
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unparsed Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and token not in "*&+|^)'":
            node = ("var", token)
        else:
            raise Failure(f"unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise Failure(f"unparsed Liberty function '{text}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """A pin's function, reduced under known inputs to a constant or to the inputs that still matter."""

    def __init__(self, text):
        self.text = text
        self.tree = parse_function(text)
        self.inputs = variables(self.tree)
        self.cache = {}

    def reduce(self, known):
        key = tuple(known.get(name) for name in self.inputs)
        if key in self.cache:
            return self.cache[key]
        free = [name for name, value in zip(self.inputs, key) if value is None]
        values = {name: value for name, value in zip(self.inputs, key) if value is not None}
        table = {}
        for bits in itertools.product((0, 1), repeat=len(free)):
            values.update(zip(free, bits))
            table[bits] = evaluate(self.tree, values)
        outcomes = set(table.values())
        if len(outcomes) == 1:
            result = (outcomes.pop(), [])
        else:
            sensitive = []
            for place, name in enumerate(free):
                if any(table[bits] != table[bits[:place] + (1 - bits[place],) + bits[place + 1:]]
                       for bits in table if bits[place] == 0):
                    sensitive.append(name)
            result = (None, sensitive)
        self.cache[key] = result
        return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.clocks = set()
        self.sources = set()
        self.data = None
        self.data_inputs = []
        self.memory = False
        self.flop = False
        self.opaque = []

    @property
    def sequential(self):
        return self.data is not None or bool(self.data_inputs)


def bus_range(group, types, cell_name):
    type_name = group.attrs.get("bus_type")
    kind = types.get(type_name)
    if kind is None:
        raise Failure(f"Liberty cell {cell_name}: bus {group.args[0]} has unknown type {type_name}")
    return int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        types = {group.args[0]: group for group in library.children("type")}
        for group in library.children("cell"):
            cells[group.args[0]] = liberty_cell(group, types)
    return cells


def liberty_cell(group, types):
    cell = Cell(group.args[0])
    cell.memory = bool(group.children("memory"))
    local_types = dict(types)
    local_types.update({kind.args[0]: kind for kind in group.children("type")})

    def add_pin(pin, name, direction):
        cell.directions[name] = direction
        if pin.attrs.get("clock") == "true":
            cell.clocks.add(name)
        function = pin.attrs.get("function")
        if direction == "output" and function is not None:
            cell.functions[name] = Function(function)
        if direction == "output" and (function is None or pin.attrs.get("state_function")):
            cell.sources.add(name)

    for pin in group.children("pin"):
        direction = pin.attrs.get("direction")
        if direction in ("input", "output", "inout"):
            add_pin(pin, pin.args[0], direction)
            cell.widths[pin.args[0]] = None
    for bus in group.children("bus"):
        direction = bus.attrs.get("direction")
        if direction not in ("input", "output", "inout"):
            raise Failure(f"Liberty cell {cell.name}: bus {bus.args[0]} has no direction")
        add_pin(bus, bus.args[0], direction)
        cell.widths[bus.args[0]] = bus_range(bus, local_types, cell.name)

    # The ff of a scan flop's test_cell group is its shift view, which is not read.
    internal = set()
    for kind in ("ff", "latch", "ff_bank", "latch_bank"):
        for state in group.children(kind):
            internal.update(state.args)
            if kind in ("ff", "ff_bank"):
                cell.flop = True
                cell.data = Function(state.attrs.get("next_state", "0"))
                for name in variables(Function(state.attrs.get("clocked_on", "0")).tree):
                    cell.clocks.add(name)
            else:
                cell.data = Function(state.attrs.get("data_in", "0"))
                for name in variables(Function(state.attrs.get("enable", "0")).tree):
                    cell.clocks.add(name)
    for table in group.children("statetable"):
        inputs = table.args[0].split() if table.args else []
        internal.update(table.args[1].split() if len(table.args) > 1 else [])
        cell.data_inputs = [name for name in inputs if name not in cell.clocks]
    if cell.data is not None and any(name in internal for name in cell.data.inputs):
        cell.data_inputs = [name for name in cell.data.inputs if name not in internal]
    for name, function in list(cell.functions.items()):
        if any(variable in internal for variable in function.inputs):
            del cell.functions[name]
            cell.sources.add(name)
    if not (cell.sequential or cell.memory):
        cell.opaque = sorted(name for name in cell.sources if name not in cell.functions)
    return cell


# Gate-level Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}:;,.=#])",
    re.S)

CONST0 = "1'b0"
CONST1 = "1'b1"


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex:
            tokens.append((match.group(match.lastindex), match.lastindex, line))
        line += match.group().count("\n")
    if position != len(text):
        raise Failure(f"{path}:{line}: unparsed netlist near '{text[position:position + 40].splitlines()[0]}'")
    return tokens


def constant_bits(text, where):
    size, _, rest = text.partition("'")
    if not rest:
        width, value = 32, int(text)
        digits = format(value, "b")
    else:
        rest = rest.lstrip("sS")
        base, number = rest[0].lower(), rest[1:].replace("_", "").strip()
        width = int(size) if size else 32
        if re.search(r"[xXzZ?]", number):
            raise Failure(f"{where}: unknown bits in constant {text}")
        value = int(number, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        digits = format(value, "b")
    digits = digits.zfill(width)[-width:]
    return [CONST1 if digit == "1" else CONST0 for digit in digits]


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, escaped, select, where):
        if escaped:
            if select is not None:
                raise Failure(f"{where}: bit select on escaped name {name}")
            return ["\\" + name]
        if select is None:
            if name in self.vectors:
                left, right = self.vectors[name]
                step = -1 if left >= right else 1
                return [f"{name}[{index}]" for index in range(left, right + step, step)]
            return [name]
        if name not in self.vectors:
            raise Failure(f"{where}: {name} is not a declared vector")
        left, right = select
        step = -1 if left >= right else 1
        return [f"{name}[{index}]" for index in range(left, right + step, step)]


def parse_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} not found")
    tokens = verilog_tokens(open(path, errors="replace").read(), path)
    netlist = Netlist(path)
    position = 0

    def where():
        line = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        return f"{path}:{line}"

    def peek(offset=0):
        return tokens[position + offset][0] if position + offset < len(tokens) else None

    def take(wanted=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{where()}: unparsed netlist, it ends early")
        token = tokens[position]
        if wanted is not None and token[0] != wanted:
            raise Failure(f"{where()}: unparsed netlist, '{wanted}' expected before '{token[0]}'")
        position += 1
        return token

    def name_token():
        text, kind, _ = take()
        if kind == 1:
            return text[1:], True
        if kind == 2:
            return text, False
        raise Failure(f"{where()}: unparsed netlist, a name expected before '{text}'")

    def number():
        text, kind, _ = take()
        if kind != 3 or "'" in text:
            raise Failure(f"{where()}: unparsed netlist, a number expected before '{text}'")
        return int(text)

    def range_select():
        take("[")
        left = number()
        right = left
        if peek() == ":":
            take(":")
            right = number()
        take("]")
        return left, right

    def expression():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        text, kind, _ = tokens[position] if position < len(tokens) else (None, None, None)
        if kind == 3:
            take()
            return constant_bits(text, where())
        name, escaped = name_token()
        select = range_select() if peek() == "[" else None
        return netlist.bits(name, escaped, select, where())

    modules = 0
    while position < len(tokens):
        take("module")
        modules += 1
        if modules > 1:
            raise Failure(f"{where()}: more than one module, a flat netlist is expected")
        netlist.module, _ = name_token()
        if peek() == "(":
            take("(")
            while peek() != ")":
                name_token()
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            if peek() is None:
                raise Failure(f"{where()}: unparsed netlist, no endmodule")
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                take()
                select = range_select() if peek() == "[" else None
                while True:
                    name, escaped = name_token()
                    key = ("\\" + name) if escaped else name
                    if select is not None and not escaped:
                        netlist.vectors[name] = select
                    if keyword in ("input", "output", "inout"):
                        netlist.ports[key] = keyword
                    if keyword in ("supply0", "supply1"):
                        raise Failure(f"{where()}: supply net {name} in the netlist")
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif keyword == "assign":
                take()
                line = where()
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise Failure(f"{line}: assign of {len(right)} bits to {len(left)}")
                netlist.assigns.extend((a, b, line) for a, b in zip(left, right))
            else:
                cell, _ = name_token()
                if peek() == "#":
                    raise Failure(f"{where()}: parameters on instance of {cell}")
                line = where()
                name, _ = name_token()
                instance = Instance(cell, name, line)
                take("(")
                while peek() != ")":
                    take(".")
                    pin, _ = name_token()
                    take("(")
                    instance.pins[pin] = [] if peek() == ")" else expression()
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                netlist.instances.append(instance)
        take("endmodule")
    if netlist.module is None:
        raise Failure(f"{path}: unparsed netlist, no module")
    return netlist


# Drivers, constants and cones

def rtl_name(instance_name):
    return instance_name.split("$", 1)[0]


def display(net):
    return net[1:] if net.startswith("\\") else net


class Design:
    def __init__(self, netlist, cells, black_boxes, constants):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.constants = {}
        self.value_memo = {}
        self.cone_memo = {}
        self.busy = set()
        self.srams = []
        self.registers = []

        for port, direction in netlist.ports.items():
            for net in netlist.bits(port.lstrip("\\"), port.startswith("\\"), None, netlist.path):
                if direction == "input":
                    self.drive(net, ("port", display(net)), netlist.path)
                elif direction == "inout":
                    raise Failure(f"{netlist.path}: inout port {display(port)}")
        for name, value in constants.items():
            nets = [net for net in self.drivers if self.drivers[net] == ("port", name)]
            if not nets:
                raise Failure(f"{netlist.path}: no input port {name} for the case analysis")
            for net in nets:
                self.constants[net] = value

        pending = []
        for instance in netlist.instances:
            if instance.cell in black_boxes:
                pending.append(instance)
                continue
            cell = cells.get(instance.cell)
            if cell is None:
                raise Failure(f"{instance.line}: unknown cell {instance.cell} ({instance.name})")
            if cell.opaque:
                raise Failure(f"{instance.line}: cell {cell.name} has no function on output {cell.opaque[0]}")
            for pin, nets in instance.pins.items():
                if pin not in cell.directions:
                    raise Failure(f"{instance.line}: cell {cell.name} has no pin {pin}")
                width = cell.widths[pin]
                wanted = 1 if width is None else abs(width[0] - width[1]) + 1
                if nets and len(nets) != wanted:
                    raise Failure(f"{instance.line}: {len(nets)} nets on {instance.name}.{pin}, {wanted} bits wide")
                if cell.directions[pin] == "inout":
                    raise Failure(f"{instance.line}: inout pin {cell.name}.{pin} connected")
                if cell.directions[pin] == "output":
                    for bit, net in zip(self.pin_bits(cell, pin), nets):
                        self.drive(net, ("cell", instance, bit), instance.line)
            if cell.memory:
                self.srams.append(instance)
            elif cell.sequential:
                self.registers.append(instance)
        for left, right, line in netlist.assigns:
            self.drive(left, ("assign", right), line)

        # A black box drives the nets that nothing else drives.
        for instance in pending:
            for pin, nets in instance.pins.items():
                for index, net in enumerate(nets):
                    if net in (CONST0, CONST1):
                        continue
                    if net not in self.drivers or self.drivers[net][0] == "box":
                        label = f"{rtl_name(instance.name)}.{pin}" + (f"[{len(nets) - 1 - index}]" if len(nets) > 1 else "")
                        previous = self.drivers.get(net, ("box", ()))[1]
                        self.drivers[net] = ("box", previous + (label,))

    @staticmethod
    def pin_bits(cell, pin):
        width = cell.widths[pin]
        if width is None:
            return [pin]
        left, right = width
        step = -1 if left >= right else 1
        return [f"{pin}[{index}]" for index in range(left, right + step, step)]

    def drive(self, net, driver, where):
        if net in (CONST0, CONST1):
            raise Failure(f"{where}: a constant is driven")
        if net in self.drivers:
            raise Failure(f"{where}: net {display(net)} has more than one driver")
        self.drivers[net] = driver

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin, [])
        return nets[0] if nets else None

    def value(self, net):
        if net is None:
            return None
        if net == CONST0:
            return 0
        if net == CONST1:
            return 1
        if net in self.constants:
            return self.constants[net]
        if net in self.value_memo:
            return self.value_memo[net]
        driver = self.drivers.get(net)
        result = None
        if driver is None:
            pass
        elif driver[0] == "assign":
            result = self.guarded(net, lambda: self.value(driver[1]))
        elif driver[0] == "cell":
            instance, pin = driver[1], driver[2]
            cell = self.cells[instance.cell]
            if pin in cell.functions:
                function = cell.functions[pin]
                known = self.guarded(net, lambda: {name: self.value(self.pin_net(instance, name))
                                                   for name in function.inputs})
                result = function.reduce(known)[0]
        self.value_memo[net] = result
        return result

    def guarded(self, net, work):
        if net in self.busy:
            raise Failure(f"combinational loop through net {display(net)}")
        self.busy.add(net)
        try:
            return work()
        finally:
            self.busy.discard(net)

    def cone(self, net, reader):
        """Start points that a net depends on after case analysis: SRAM outputs, registers, ports and black boxes.

        Each cell is judged on its own, so two paths that cancel further on still count as a dependence.
        """
        if net is None:
            raise Failure(f"unconnected input in the cone of {reader}")
        if self.value(net) is not None:
            return frozenset()
        if net in self.cone_memo:
            return self.cone_memo[net]
        driver = self.drivers.get(net)
        if driver is None:
            raise Failure(f"net {display(net)} in the cone of {reader} has no driver")
        kind = driver[0]
        if kind == "port":
            result = frozenset([("port", driver[1])])
        elif kind == "box":
            result = frozenset([("box", label) for label in driver[1]])
        elif kind == "assign":
            result = self.guarded(net, lambda: self.cone(driver[1], reader))
        else:
            instance, pin = driver[1], driver[2]
            cell = self.cells[instance.cell]
            if cell.memory:
                result = frozenset([("sram", rtl_name(instance.name), pin)])
            elif pin in cell.sources:
                result = frozenset([("register", rtl_name(instance.name))])
            else:
                function = cell.functions[pin]
                known = {name: self.value(self.pin_net(instance, name)) for name in function.inputs}
                _, sensitive = function.reduce(known)
                parts = self.guarded(net, lambda: [self.cone(self.pin_net(instance, name), reader)
                                                    for name in sensitive])
                result = frozenset().union(*parts)
        self.cone_memo[net] = result
        return result

    def data_cone(self, instance):
        """What a register loads at a capture edge, from its next state under the case analysis."""
        cell = self.cells[instance.cell]
        reader = rtl_name(instance.name)
        if cell.data is not None and not cell.data_inputs:
            known = {name: self.value(self.pin_net(instance, name)) for name in cell.data.inputs}
            _, pins = cell.data.reduce(known)
        else:
            pins = [name for name in cell.data_inputs if self.value(self.pin_net(instance, name)) is None]
        return frozenset().union(*[self.cone(self.pin_net(instance, name), reader) for name in pins])


# Reporting

def squeeze(names):
    """Names with a trailing index, folded into ranges: a[3], a[2], a[1] becomes a[3:1]."""
    groups = {}
    plain = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            groups.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            plain.append(name)
    folded = list(plain)
    for base, indices in groups.items():
        ordered = sorted(indices, reverse=True)
        runs = []
        for index in ordered:
            if runs and runs[-1][1] == index + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts = [f"{high}:{low}" if high != low else f"{high}" for high, low in runs]
        folded.append(f"{base}[{','.join(parts)}]")
    return sorted(folded, key=natural)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def source_name(source):
    if source[0] == "sram":
        return f"{source[1]}.{source[2]}"
    if source[0] == "port":
        return f"port {source[1]}"
    return source[1]


def pin_sources(design, instance):
    """The start points or constant behind each input pin of an SRAM, folded by pin."""
    cell = design.cells[instance.cell]
    rows = []
    for pin in sorted(cell.directions, key=natural):
        if cell.directions[pin] != "input":
            continue
        nets = instance.pins.get(pin, [])
        if not nets:
            rows.append((pin, "unconnected"))
            continue
        constants = {0: 0, 1: 0}
        starts = set()
        for net in nets:
            value = design.value(net)
            if value is not None:
                constants[value] += 1
            else:
                starts.update(source_name(source) for source in design.cone(net, f"{rtl_name(instance.name)}.{pin}"))
        parts = squeeze(starts)
        parts += [f"{count} bits at {value}" if len(nets) > 1 else f"constant {value}"
                  for value, count in constants.items() if count]
        rows.append((pin + (f"[{len(nets) - 1}:0]" if len(nets) > 1 else ""), ", ".join(parts)))
    return rows


def rst_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file, repeated; the kit's typical views by default")
    parser.add_argument("--black-box", action="append", default=[], metavar="CELL")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("-o", "--output", help="RST table to write")
    args = parser.parse_args()

    constants = {}
    for setting in args.constant:
        name, _, value = setting.partition("=")
        if value not in ("0", "1"):
            print(f"sram capture: FAIL constant '{setting}' is not PORT=0 or PORT=1")
            return 1
        constants[name] = int(value)

    # one level of recursion a cell
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    try:
        cells = read_cells(args.liberty or DEFAULT_LIBERTY)
        netlist = parse_netlist(args.netlist)
        design = Design(netlist, cells, set(args.black_box), constants)
        if not design.srams:
            raise Failure(f"{args.netlist}: no SRAM (a Liberty cell with a memory group)")
        loads = {}
        for register in design.registers:
            name = rtl_name(register.name)
            cone = design.data_cone(register)
            srams = {source[1] for source in cone if source[0] == "sram"}
            if srams:
                others = {source_name(source) for source in cone if source[0] != "sram"}
                loads[name] = (srams, others - {name}, name in others)
        pins = {rtl_name(sram.name): pin_sources(design, sram) for sram in design.srams}
    except Failure as error:
        print(f"sram capture: FAIL {error}")
        return 1
    except RecursionError:
        print("sram capture: FAIL a cone too deep to trace")
        return 1

    digest = hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()[:12]
    case = ", ".join(f"{name}={value}" for name, value in constants.items()) or "none"
    flops = sum(1 for register in design.registers if design.cells[register.cell].flop)
    print(f"sram capture: {args.netlist} (sha256 {digest}), {len(design.srams)} SRAMs, {flops} flops, "
          f"{len(design.registers) - flops} latches and clock gates, case analysis {case}")

    rows = []
    for sram in sorted(pins, key=natural):
        names = [name for name, (srams, _, _) in loads.items() if sram in srams]
        only = [name for name in names if not loads[name][1] and not loads[name][2]]
        mixed = [name for name in names if name not in only]
        others = set().union(*[loads[name][1] for name in mixed])
        if any(loads[name][2] for name in mixed):
            others.add("own output")
        marked = [f"{name} (only SRAM)" for name in squeeze(only)] if mixed else squeeze(only)
        rows.append((sram, len(only), len(mixed), marked + squeeze(mixed), squeeze(others)))
    total_only = sum(1 for srams, others, own in loads.values() if not others and not own)
    total_mixed = len(loads) - total_only
    shared = sum(1 for srams, _, _ in loads.values() if len(srams) > 1)

    print()
    for sram, only, mixed, names, others in rows:
        print(f"{sram}: {only} flops load only SRAM outputs, {mixed} load them with other start points")
        print(f"  registers:    {', '.join(names) or 'none'}")
        print(f"  other starts: {', '.join(others) or 'none'}")
    print(f"total: {total_only} flops load only SRAM outputs, {total_mixed} load them with other start points, "
          f"{shared} load more than one SRAM")

    print()
    for sram in sorted(pins, key=natural):
        print(f"{sram} inputs in capture:")
        for pin, text in pins[sram]:
            print(f"  {pin:<18} {text}")

    if args.output:
        def quoted(names):
            return ", ".join(name if name == "own output" else re.sub(r"^(\S+)", r"``\1``", name)
                             for name in names) or "none"

        table = [(f"``{sram}``", only, mixed, quoted(names), quoted(others))
                 for sram, only, mixed, names, others in rows]
        table.append(("total", total_only, total_mixed, "", ""))
        lines = [f".. Generated by scripts/sram_capture_flops.py from {args.netlist} (sha256 {digest}); do not edit.", ""]
        lines += [f"Flops that load SRAM outputs at a capture edge, with {case}:", ""]
        lines += rst_table(("SRAM", "Only SRAM", "With others", "Registers", "Other start points"), table)
        if any(own for _, _, own in loads.values()):
            lines += ["", "An own output is a flop's Q returned to its D, as by the hold mux of an enable."]
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
