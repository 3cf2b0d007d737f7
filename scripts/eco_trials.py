#!/usr/bin/env python3
"""Metal-only trials on the routed top, from its DEF: eco_trials.py {status,blue-range} DEF > eco/NAME.eco"""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\w+?)_([a-z0-9]+_\d+)_(\d+)$")
OUTPUTS = {"X", "Y", "Q", "Q_N"}


class Layout:
    def __init__(self, path):
        self.places = {}
        self.masters = {}
        self.nets = {}
        self.net_of = {}
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
        if not units or not components or not nets:
            sys.exit(f"{path}: no UNITS, COMPONENTS or NETS section")
        self.dbu = float(units.group(1))
        for statement in components.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if words[0] != "-" or not place:
                sys.exit(f"{path}: component not understood: {statement.strip()[:80]}")
            name = unescape(words[1])
            self.masters[name] = words[2]
            self.places[name] = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        for statement in nets.group(1).split(";\n"):
            statement = statement.strip()
            if not statement:
                continue
            if not statement.startswith("- "):
                sys.exit(f"{path}: net not understood: {statement[:80]}")
            head = statement[2:].split("+", 1)[0]
            name = unescape(head.split()[0])
            pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[name] = pins
            for pin in pins:
                self.net_of[pin] = name
        if not self.masters or not self.nets:
            sys.exit(f"{path}: no components or nets")

    def net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            sys.exit(f"eco_trials: {instance}/{pin} is on no net")
        return net

    def one(self, pattern):
        found = [name for name in self.masters if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"eco_trials: {len(found)} instances match {pattern}")
        return found[0]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets[net]
                if instance != "PIN" and pin not in OUTPUTS]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    """a name as the layout database reads it in a Tcl word"""
    return re.sub(r"([\[\]$])", r"\\\1", name)


def is_register(master):
    return bool(re.search(r"_df|_sdf|_dll|_lgcp|_slgcp", master))


def spare_reach():
    with open("flow/sylhet_dof/setup.tcl") as handle:
        match = re.search(r"^set spare_reach ([\d.]+)$", handle.read(), re.M)
    if not match:
        sys.exit("eco_trials: no spare_reach in flow/sylhet_dof/setup.tcl")
    return float(match.group(1))


class Spares:
    """free spares by group, taken nearest a point first"""

    def __init__(self, layout, units):
        self.layout = layout
        self.cells = {}
        for name in layout.masters:
            match = SPARE.match(name)
            if not match or not any(re.fullmatch(rf"{unit}\d+", match.group(1)) for unit in units):
                continue
            self.cells.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
        if not self.cells:
            sys.exit(f"eco_trials: no spare group of {', '.join(units)}")
        for kinds in self.cells.values():
            for names in kinds.values():
                names.sort(key=lambda name: int(name.rsplit("_", 1)[1]))
        self.taken = []

    def center(self, group):
        points = [self.layout.places[name] for names in self.cells[group].values() for name in names]
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    def by_distance(self, point):
        return sorted(self.cells, key=lambda group: distance(self.center(group), point))

    def take(self, kind, point, reach, groups=None):
        for group in groups or self.by_distance(point):
            names = self.cells[group].get(kind, [])
            if names:
                if distance(self.center(group), point) > reach:
                    break
                name = names.pop(0)
                self.taken.append(name)
                return name
        sys.exit(f"eco_trials: no free {kind} within {reach:.0f} um of ({point[0]:.0f}, {point[1]:.0f})")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def middle(points):
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


class Writer:
    def __init__(self, title):
        self.lines = [f"# {title}", "# Written by scripts/eco_trials.py from the routed DEF; do not edit.", ""]

    def gate(self, spare, pins, output_pin, output_net):
        self.lines.append(f"eco_take {spare}")
        self.lines.append(f"eco_net {output_net}")
        for pin, net in pins:
            self.lines.append(f"eco_connect {spare}/{pin} {escape(net)}")
        self.lines.append(f"eco_connect {spare}/{output_pin} {output_net}")

    def text(self):
        return "\n".join(self.lines) + "\n"


def forward_registers(layout, net, seen=None):
    """registers and their pins that a net reaches through gates"""
    seen = set() if seen is None else seen
    reached = set()
    if net in seen:
        return reached
    seen.add(net)
    for instance, pin in layout.loads(net):
        master = layout.masters.get(instance, "")
        if is_register(master):
            reached.add((instance, pin))
            continue
        for output in OUTPUTS:
            following = layout.net_of.get((instance, output))
            if following:
                reached |= forward_registers(layout, following, seen)
    return reached


def status_trial(layout):
    # STATUS bit 0 reads inverted: a spare inverter of the APB groups goes
    # between the status copy and the gate of the read multiplexer that
    # takes it, and only that gate. The copy's hold path and the scan chain
    # keep the flop's own output.
    copy = layout.one(r"u_apb\.status_copy\[23\]\$\S+")
    target = layout.one(r"u_apb\.read_data\[0\]\$\S+")
    source = layout.net(copy, "Q")
    gates = []
    todo = [source]
    while todo:
        net = todo.pop()
        for instance, pin in layout.loads(net):
            master = layout.masters[instance]
            if is_register(master):
                continue
            output = next((layout.net_of[(instance, name)] for name in OUTPUTS
                           if (instance, name) in layout.net_of), None)
            if output is None:
                continue
            if re.match(r"sg13g2_buf_", master):
                todo.append(output)
                continue
            if forward_registers(layout, output) == {(target, "D")}:
                gates.append((instance, pin, net))
    if len(gates) != 1:
        sys.exit(f"eco_trials: {len(gates)} gates take the status copy into read_data[0] alone: {gates}")
    gate, pin, net = gates[0]
    spares = Spares(layout, ["apb"])
    spare = spares.take("inv_1", layout.places[gate], spare_reach())
    writer = Writer("Trial: STATUS bit 0 (stream_error) reads inverted.")
    writer.gate(spare, [("A", net)], "Y", "eco_status_bit0")
    writer.lines.append(f"eco_connect {escape(gate)}/{pin} eco_status_bit0")
    return writer.text()


def blue_range_trial(layout):
    # Blue is held to 64..959 after the legal range, on the D nets of its
    # E17 flops. Bits 9 to 6 all ones give 959 and all zeros give 64, which
    # leaves bits 9 to 7 as they are: bit 6 takes valid ^ hi when clamped
    # (so an empty beat stays zero), bits 5 to 0 take hi.
    flops = {bit: layout.one(rf"u_output\.m_axis_tdata\[{20 + bit}\]\$\S+") for bit in range(10)}
    valid = layout.net(layout.one(r"u_output\.m_axis_tvalid\$\S+"), "D")
    x = {bit: layout.net(flop, "D") for bit, flop in flops.items()}
    high = middle([layout.places[flops[bit]] for bit in (9, 8, 7, 6)])
    low = middle([layout.places[flops[bit]] for bit in range(7)])
    reach = spare_reach()
    spares = Spares(layout, ["output"])
    writer = Writer("Trial: blue held to 64..959, from the output groups' spares.")

    def gate(kind, point, pins, output_pin, output_net):
        spare = spares.take(kind, point, reach)
        writer.gate(spare, pins, output_pin, output_net)

    writer.lines.append("# all ones (hi) and all zeros of bits 9 to 6")
    gate("nand2_1", high, [("A", x[9]), ("B", x[8])], "Y", "eco_blue_nand_a")
    gate("nand2_1", high, [("A", x[7]), ("B", x[6])], "Y", "eco_blue_nand_b")
    gate("nor2_1", high, [("A", "eco_blue_nand_a"), ("B", "eco_blue_nand_b")], "Y", "eco_blue_hi")
    gate("nor2_1", high, [("A", x[9]), ("B", x[8])], "Y", "eco_blue_nor_a")
    gate("nor2_1", high, [("A", x[7]), ("B", x[6])], "Y", "eco_blue_nor_b")
    gate("a21oi_1", high, [("A1", "eco_blue_nor_a"), ("A2", "eco_blue_nor_b"), ("B1", "eco_blue_hi")],
         "Y", "eco_blue_keep")

    writer.lines.append("# strong copies of hi and keep for the seven bits")
    gate("buf_4", low, [("A", "eco_blue_hi")], "X", "eco_blue_hi_bits")
    gate("buf_4", low, [("A", "eco_blue_keep")], "X", "eco_blue_keep_bits")

    writer.lines.append("# bit 6: valid ^ hi when clamped")
    gate("xor2_1", low, [("A", valid), ("B", "eco_blue_hi")], "X", "eco_blue_bit6_clamped")
    gate("mux2_1", layout.places[flops[6]], [("A0", "eco_blue_bit6_clamped"), ("A1", x[6]),
                                             ("S", "eco_blue_keep_bits")], "X", "eco_blue_bit6")

    # Bits 5 to 0 take hi when clamped, through a multiplexer, an AND-OR or
    # an AND-OR-invert with an inverter, whichever the nearest groups hold.
    writer.lines.append("# bits 5 to 0: hi when clamped")
    outputs = {6: "eco_blue_bit6"}
    for bit in range(5, -1, -1):
        point = layout.places[flops[bit]]
        output = f"eco_blue_bit{bit}"
        near = [group for group in spares.by_distance(point)
                if distance(spares.center(group), point) <= reach]
        kinds = {kind for group in near[:2] for kind, names in spares.cells[group].items() if names}
        if "mux2_1" in kinds:
            gate("mux2_1", point, [("A0", "eco_blue_hi_bits"), ("A1", x[bit]), ("S", "eco_blue_keep_bits")],
                 "X", output)
        elif "a21o_1" in kinds:
            gate("a21o_1", point, [("A1", x[bit]), ("A2", "eco_blue_keep_bits"), ("B1", "eco_blue_hi_bits")],
                 "X", output)
        else:
            gate("a21oi_1", point, [("A1", x[bit]), ("A2", "eco_blue_keep_bits"), ("B1", "eco_blue_hi_bits")],
                 "Y", output + "_n")
            gate("inv_1", point, [("A", output + "_n")], "Y", output)
        outputs[bit] = output

    writer.lines.append("# the new D nets")
    for bit, output in sorted(outputs.items(), reverse=True):
        writer.lines.append(f"eco_connect {escape(flops[bit])}/D {output}")
    writer.lines.append("")
    writer.lines.append(f"# spares taken: {len(spares.taken)}")
    return writer.text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trial", choices=["status", "blue-range"])
    parser.add_argument("def_path", metavar="DEF")
    arguments = parser.parse_args()
    layout = Layout(arguments.def_path)
    sys.stdout.write(status_trial(layout) if arguments.trial == "status" else blue_range_trial(layout))


if __name__ == "__main__":
    main()
