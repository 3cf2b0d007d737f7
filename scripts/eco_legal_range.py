#!/usr/bin/env python3
"""Writes the metal-only ECO that holds each output channel to 4..1019.

eco_legal_range.py spares BASE_NETLIST > eco/legal_range_spares.eco
eco_legal_range.py cells BASE_NETLIST BASE_DEF > eco/legal_range.eco

With "spares" every gate comes from the top's spare groups (a metal-only
change); with "cells" the gates are new cells placed by the flops that they
serve (a change on every layer, which moves no other cell). A channel x[9:0] (the D inputs
of its E17 flops) is clamped exactly when x[9:2] is all ones or, in a valid
beat, all zeros. Only bits 2..0 then change: bit 2 inverts and bits 1 and 0
take bit 2. Beats without valid carry all zeros into E17, which must stay
zero, so the zeros test includes valid.

The two latest bits (top and second) join last, the other six in a tree of
three pairs (pair, low0, low1) first. Blue and green compare top with
second by XOR and take the tree's result for the top bit's value by a
multiplexer. Red, which has fewer cells left in the east, forms
ones8 = second & ones7 and zeros8 = ~second & zeros7 and selects between
them with the top bit. Which bit takes which place follows the slack of the
channel's bits in the base layout, and each gate's group the place of the
flops that it serves: the gates of a channel's late bits sit in the groups
nearest their flops, and bits that travel far pass a spare buffer first.
"""

import re
import sys

# Bit places of each channel
CHANNELS = {
    "red": {"base": 0, "scheme": "and", "top": 9, "second": 8, "pair": (7, 6),
            "low0": (4, 2), "low1": (5, 3)},
    "green": {"base": 10, "scheme": "xor", "top": 9, "second": 7, "pair": (8, 5),
              "low0": (6, 2), "low1": (3, 4)},
    "blue": {"base": 20, "scheme": "xor", "top": 9, "second": 8, "pair": (7, 6),
             "low0": (5, 4), "low1": (3, 2)},
}

# Groups of each part of a channel, nearest first; a gate takes the first
# group with a cell that can make it.
EAST = ["output1", "prepass1", "spread3"]
GROUPS = {
    "blue": {"chain": EAST, "low": ["prepass1", "output1", "spread3"], "out": EAST,
             "bit0": ["prepass1", "output1", "spread3"]},
    "red": {"chain": ["spread3", "prepass1", "output1"], "low": ["spread3", "prepass1", "output1"],
            "west": ["reduce_divide2"], "out": ["spread3", "prepass1", "output1"],
            "bit0": ["reduce_divide2"]},
    "green": {"chain": ["reduce_divide1"], "low": ["spread2"], "low_join": ["reduce_divide1", "spread2"],
              "out": ["reduce_divide1", "reduce_divide2"], "bit0": ["reduce_divide2"]},
}

# Bits buffered near their flops before they travel to another group
BUFFERED = {
    "green": {9: ("output1", "buf_4"), 7: ("prepass1", "buf_4"), 8: ("spread3", "buf_4"),
              5: ("output1", "buf_2"), 6: ("prepass1", "buf_2")},
    "red": {2: ("spread3", "buf_2")},
}
VALID_INVERTER = ("reduce_divide1", "inv_4")
VALID_NET = "u_output.valid_e\\[16\\]"

# Cells of a group and the functions that each can make
CELLS = {
    "nand2_1": 3, "nor2_1": 2, "a21oi_1": 1, "a21o_1": 1, "mux2_1": 2,
    "xor2_1": 1, "inv_1": 2, "inv_4": 1, "buf_2": 1, "buf_4": 1,
}
MAKES = {
    "NAND": ["nand2_1"],
    "NOR": ["nor2_1", "a21oi_1"],
    "OR": ["a21o_1", "mux2_1"],
    "AND": ["a21o_1", "mux2_1"],
    "MUX": ["mux2_1"],
    "XOR": ["xor2_1"],
    "INV": ["inv_1", "inv_4"],
}


class Groups:
    def __init__(self):
        self.free = {}
        self.taken = []

    def take(self, groups, kinds):
        for group in groups:
            free = self.free.setdefault(group, dict(CELLS))
            for kind in kinds:
                if free.get(kind, 0) > 0:
                    index = CELLS[kind] - free[kind]
                    free[kind] -= 1
                    name = f"spare_{group}_{kind}_{index}"
                    self.taken.append(name)
                    return kind, name
        sys.exit(f"eco_legal_range: no free {' or '.join(kinds)} in {', '.join(groups)}")


def flop_nets(netlist):
    """D net of each E17 data flop, from the base netlist"""
    nets = {}
    text = open(netlist).read()
    for match in re.finditer(r"\\u_output\.m_axis_tdata\[(\d+)\]\$_DFF_PP0_\s+\((.*?)\);", text, re.S):
        pin = re.search(r"\.D\(\s*(\\\S+ |[^\s()]+)\s*\)", match.group(2))
        if not pin:
            sys.exit(f"eco_legal_range: no D pin on bit {match.group(1)}")
        nets[int(match.group(1))] = escape(pin.group(1).strip())
    if sorted(nets) != list(range(30)):
        sys.exit(f"eco_legal_range: found E17 bits {sorted(nets)}, not 0 to 29")
    return nets


def escape(name):
    """Verilog net name as the layout database spells it"""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def tie_net(netlist_text, spare):
    match = re.search(re.escape(spare) + r" \(\.\w+\((spare_\w+_low_\d+)\)", netlist_text)
    if not match:
        sys.exit(f"eco_legal_range: no tie net on {spare}")
    return match.group(1)


def flop_places(def_path):
    """place (um) of each E17 data flop and of valid_e[16], from the base DEF"""
    places = {}
    pattern = re.compile(r"^\s*- u_output\.(m_axis_tdata\\\[(\d+)\\\]|valid_e\\\[16\\\])\$_DFF_PP0_ \S+ .*PLACED \( (\d+) (\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                key = int(match.group(2)) if match.group(2) else "valid"
                places[key] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if sorted(k for k in places if k != "valid") != list(range(30)) or "valid" not in places:
        sys.exit(f"eco_legal_range: {def_path} lacks some E17 flops")
    return places


def middle(points):
    return (round(sum(p[0] for p in points) / len(points), 2), round(sum(p[1] for p in points) / len(points), 2))


def cells_eco(d_nets, places):
    """the change as new cells, each placed by the flops that it serves"""
    lines = [
        "# Output limited to the legal video range, 4..1019 on each channel, by new cells.",
        "# Written by scripts/eco_legal_range.py (cells) from the base netlist and DEF.",
        "",
        "# valid of the E17 beat, inverted by its flop for the three channels",
    ]
    declared = set()

    def add(name, cell, point, pins, output):
        # instances take a u_ in front, since a cell and a net may not share a name
        name = "u_" + name
        lines.append(f"eco_add {name} sg13g2_{cell} {point[0]} {point[1]}")
        if output[1] not in declared:
            lines.append(f"eco_net {output[1]}")
            declared.add(output[1])
        for pin, net in pins:
            lines.append(f"eco_connect {name}/{pin} {net}")
        lines.append(f"eco_connect {name}/{output[0]} {output[1]}")

    valid_n = "eco_lr_valid_n"
    add("eco_lr_valid_inv", "inv_4", places["valid"], [("A", VALID_NET)], ("Y", valid_n))

    # Blue's gates all sit among red's late flops, where fill is short, so
    # blue takes its places first.
    for channel in ("blue", "red", "green"):
        places_of = CHANNELS[channel]
        base = places_of["base"]
        prefix = f"eco_lr_{channel}"
        x = {bit: d_nets[base + bit] for bit in range(10)}
        flop = {bit: places[base + bit] for bit in range(10)}
        high_point = middle([flop[bit] for bit in (9, 8, 7, 6)])
        # bit 0 may lie apart (red's does), so bits 2 and 1 set the place
        out_point = middle([flop[bit] for bit in (2, 1)])
        tap = dict(x)

        lines.append("")
        lines.append(f"# {channel}, m_axis_tdata[{base + 9}:{base}]")
        # Green's result bits lie 880 um west of its late bits: the high
        # half's results and bit 5 cross with strong buffers, and the rest
        # of green sits by its result flops.
        far = abs(out_point[0] - high_point[0]) > 300
        if far:
            add(f"{prefix}_x5_buf", "buf_8", flop[5], [("A", x[5])], ("X", f"{prefix}_x5"))
            tap[5] = f"{prefix}_x5"
            low_point = middle([flop[bit] for bit in (4, 3, 2)])
            join_point = out_point
        else:
            low_bits = [bit for bit in (5, 4, 3, 2) if abs(flop[bit][0] - high_point[0]) < 300]
            low_point = middle([flop[bit] for bit in low_bits])
            join_point = high_point

        lines.append(f"# {channel}: pairs of bits, all ones (NAND, NOR) and all zeros (NOR, NAND) of each half")
        half_nets = {}
        for half, (first, second), point in (("high", ((9, 8), (7, 6)), high_point),
                                              ("low", ((5, 4), (3, 2)), low_point)):
            pins_a = [("A", tap[first[0]]), ("B", tap[first[1]])]
            pins_b = [("A", tap[second[0]]), ("B", tap[second[1]])]
            add(f"{prefix}_{half}_nand_a", "nand2_1", point, pins_a, ("Y", f"{prefix}_{half}_nand_a"))
            add(f"{prefix}_{half}_nand_b", "nand2_1", point, pins_b, ("Y", f"{prefix}_{half}_nand_b"))
            add(f"{prefix}_{half}_nor_a", "nor2_1", point, pins_a, ("Y", f"{prefix}_{half}_nor_a"))
            add(f"{prefix}_{half}_nor_b", "nor2_1", point, pins_b, ("Y", f"{prefix}_{half}_nor_b"))
            ones = f"{prefix}_{half}_ones"
            any_set = f"{prefix}_{half}_any"
            crossing = far and half == "high"
            add(f"{prefix}_{half}_ones", "nor2_1", point,
                [("A", f"{prefix}_{half}_nand_a"), ("B", f"{prefix}_{half}_nand_b")],
                ("Y", ones + ("_near" if crossing else "")))
            add(f"{prefix}_{half}_any", "nand2_1", point,
                [("A", f"{prefix}_{half}_nor_a"), ("B", f"{prefix}_{half}_nor_b")],
                ("Y", any_set + ("_near" if crossing else "")))
            if crossing:
                add(f"{prefix}_{half}_ones_buf", "buf_8", point, [("A", ones + "_near")], ("X", ones))
                add(f"{prefix}_{half}_any_buf", "buf_8", point, [("A", any_set + "_near")], ("X", any_set))
            half_nets[half] = (ones, any_set)

        lines.append(f"# {channel}: clamp when all ones, or all zeros in a valid beat (active low)")
        add(f"{prefix}_zeros_valid", "nor3_1", join_point,
            [("A", half_nets["high"][1]), ("B", half_nets["low"][1]), ("C", valid_n)],
            ("Y", f"{prefix}_zeros_valid"))
        add(f"{prefix}_clamp", "a21oi_2", join_point,
            [("A1", half_nets["high"][0]), ("A2", half_nets["low"][0]), ("B1", f"{prefix}_zeros_valid")],
            ("Y", f"{prefix}_clamp_n"))

        lines.append(f"# {channel}: bit 2 inverts, bits 1 and 0 take bit 2, when clamped")
        near_out = {bit: flop[bit] if abs(flop[bit][0] - join_point[0]) < 300 else join_point for bit in (2, 1, 0)}
        add(f"{prefix}_bit2", "xnor2_1", near_out[2], [("A", x[2]), ("B", f"{prefix}_clamp_n")], ("Y", f"{prefix}_bit2"))
        add(f"{prefix}_bit1", "mux2_1", near_out[1], [("A0", x[2]), ("A1", x[1]), ("S", f"{prefix}_clamp_n")],
            ("X", f"{prefix}_bit1"))
        if near_out[0] != flop[0]:
            # the flop is far: the multiplexer stays by the others and a buffer drives the wire
            add(f"{prefix}_bit0", "mux2_1", near_out[0], [("A0", x[2]), ("A1", x[0]), ("S", f"{prefix}_clamp_n")],
                ("X", f"{prefix}_bit0_near"))
            add(f"{prefix}_bit0_buf", "buf_8", near_out[0], [("A", f"{prefix}_bit0_near")], ("X", f"{prefix}_bit0"))
        else:
            add(f"{prefix}_bit0", "mux2_1", near_out[0], [("A0", x[2]), ("A1", x[0]), ("S", f"{prefix}_clamp_n")],
                ("X", f"{prefix}_bit0"))
        for bit in (2, 1, 0):
            lines.append(f"eco_connect u_output.m_axis_tdata\\[{base + bit}\\]\\$_DFF_PP0_/D {prefix}_bit{bit}")

    lines.append("")
    lines.append(f"# cells added: {sum(1 for line in lines if line.startswith('eco_add'))}")
    return lines


def main():
    usage = __doc__.split("\n\n")[1]
    if len(sys.argv) < 3 or sys.argv[1] not in ("spares", "cells"):
        sys.exit(usage)
    netlist = sys.argv[2]
    netlist_text = open(netlist).read()
    d_nets = flop_nets(netlist)
    if sys.argv[1] == "cells":
        if len(sys.argv) != 4:
            sys.exit(usage)
        print("\n".join(cells_eco(d_nets, flop_places(sys.argv[3]))))
        return
    groups = Groups()
    lines = [
        "# Output limited to the legal video range, 4..1019 on each channel.",
        "# Written by scripts/eco_legal_range.py from the base netlist; do not edit.",
        "",
    ]

    def gate(function, group, inputs, output, kinds=None):
        """one spare gate: FUNCTION of INPUTS onto a new net OUTPUT"""
        kind, name = groups.take(group, kinds or MAKES[function])
        pins = {
            ("NAND", "nand2_1"): ["A", "B"], ("NOR", "nor2_1"): ["A", "B"],
            ("NOR", "a21oi_1"): ["A1", "A2", "B1"], ("OR", "a21o_1"): ["A1", "A2", "B1"],
            ("OR", "mux2_1"): ["S", "A1", "A0"], ("AND", "a21o_1"): ["A1", "A2", "B1"],
            ("AND", "mux2_1"): ["S", "A0", "A1"], ("MUX", "mux2_1"): ["A0", "A1", "S"],
            ("XOR", "xor2_1"): ["A", "B"], ("INV", "inv_1"): ["A"], ("INV", "inv_4"): ["A"],
            ("BUF", "buf_2"): ["A"], ("BUF", "buf_4"): ["A"],
        }[(function, kind)]
        # A two-input function on a three-input cell repeats its first input,
        # or ties the third low for AND.
        if kind in ("a21oi_1", "a21o_1") and function in ("NOR", "OR"):
            inputs = [inputs[0], inputs[0], inputs[1]]
        elif kind == "a21o_1" and function == "AND":
            inputs = [inputs[0], inputs[1], tie_net(netlist_text, name)]
        elif kind == "mux2_1" and function in ("OR", "AND"):
            inputs = [inputs[0], inputs[0], inputs[1]]
        output_pin = "Y" if kind.startswith(("nand", "nor", "inv", "a21oi")) else "X"
        lines.append(f"eco_take {name}")
        if output not in declared:
            lines.append(f"eco_net {output}")
            declared.add(output)
        for pin, net in zip(pins, inputs):
            lines.append(f"eco_connect {name}/{pin} {net}")
        lines.append(f"eco_connect {name}/{output_pin} {output}")
        return name

    def buffer(group, kind, source, output):
        if kind == "inv_pair":
            gate("INV", [group], [source], output + "_n")
            gate("INV", [group], [output + "_n"], output)
            return
        _, name = groups.take([group], [kind])
        lines.append(f"eco_take {name}")
        lines.append(f"eco_net {output}")
        declared.add(output)
        lines.append(f"eco_connect {name}/A {source}")
        lines.append(f"eco_connect {name}/X {output}")

    declared = set()

    # valid, inverted once for the three channels
    lines.append("# valid of the E17 beat, inverted once for every channel")
    nvalid = "eco_lr_valid_n"
    gate("INV", [VALID_INVERTER[0]], [VALID_NET], nvalid, [VALID_INVERTER[1]])

    for channel, places in CHANNELS.items():
        base = places["base"]
        where = GROUPS[channel]
        prefix = f"eco_lr_{channel}"
        x = {bit: d_nets[base + bit] for bit in range(10)}
        buffered = BUFFERED.get(channel, {})

        lines.append("")
        lines.append(f"# {channel}, m_axis_tdata[{base + 9}:{base}]: bits that travel far pass a buffer first")
        for bit, (group, kind) in buffered.items():
            buffer(group, kind, x[bit], f"{prefix}_x{bit}")
        tap = {bit: (f"{prefix}_x{bit}" if bit in buffered else x[bit]) for bit in range(10)}

        lines.append(f"# {channel}: low pairs, all ones and all zeros of four bits, zeros only with valid")
        a, b = places["low0"]
        c, d = places["low1"]
        low1_group = where.get("west", where["low"])
        gate("NAND", where["low"], [tap[a], tap[b]], f"{prefix}_low0_nand")
        gate("NAND", low1_group, [tap[c], tap[d]], f"{prefix}_low1_nand")
        gate("OR", where["low"], [f"{prefix}_low0_nand", f"{prefix}_low1_nand"], f"{prefix}_low_not_ones")
        gate("NOR", where["low"], [tap[a], tap[b]], f"{prefix}_low0_zero")
        join = where.get("low_join", where["low"])
        if "west" in where:
            # valid joins the west pair, which has time to spare
            gate("OR", low1_group, [tap[c], tap[d]], f"{prefix}_low1_any")
            gate("NOR", low1_group, [f"{prefix}_low1_any", nvalid], f"{prefix}_low1_zero_valid")
            gate("NAND", where["low"], [f"{prefix}_low0_zero", f"{prefix}_low1_zero_valid"], f"{prefix}_low_not_zero")
            gate("INV", where["low"], [f"{prefix}_low_not_zero"], f"{prefix}_low_zero_valid")
        else:
            gate("NOR", where["low"], [tap[c], tap[d]], f"{prefix}_low1_zero")
            gate("NAND", join, [f"{prefix}_low0_zero", f"{prefix}_low1_zero"], f"{prefix}_low_not_zero")
            gate("NOR", join, [f"{prefix}_low_not_zero", nvalid], f"{prefix}_low_zero_valid")

        lines.append(f"# {channel}: the pair joins the low bits")
        a, b = places["pair"]
        gate("NAND", where["chain"], [tap[a], tap[b]], f"{prefix}_pair_nand")
        gate("NOR", where["chain"], [tap[a], tap[b]], f"{prefix}_pair_zero")
        gate("NAND", where["chain"], [f"{prefix}_pair_zero", f"{prefix}_low_zero_valid"], f"{prefix}_not_zeros7")
        top = tap[places["top"]]
        second = tap[places["second"]]
        if places["scheme"] == "xor":
            gate("OR", where["chain"], [f"{prefix}_pair_nand", f"{prefix}_low_not_ones"], f"{prefix}_not_ones7")
            lines.append(f"# {channel}: clamp when top equals second and the other six match top")
            gate("XOR", where["chain"], [top, second], f"{prefix}_differ")
            gate("MUX", where["chain"], [f"{prefix}_not_zeros7", f"{prefix}_not_ones7", top], f"{prefix}_not_equal7")
            gate("NOR", where["chain"], [f"{prefix}_differ", f"{prefix}_not_equal7"], f"{prefix}_clamp")
        else:
            gate("NOR", where["chain"], [f"{prefix}_pair_nand", f"{prefix}_low_not_ones"], f"{prefix}_ones7")
            lines.append(f"# {channel}: second bit, then the top bit selects")
            gate("AND", where["chain"], [second, f"{prefix}_ones7"], f"{prefix}_ones8")
            gate("NOR", where["chain"], [second, f"{prefix}_not_zeros7"], f"{prefix}_zeros8")
            gate("MUX", where["chain"], [f"{prefix}_zeros8", f"{prefix}_ones8", top], f"{prefix}_clamp")

        lines.append(f"# {channel}: bit 2 inverts, bits 1 and 0 take bit 2, when clamped")
        gate("XOR", where["out"], [x[2], f"{prefix}_clamp"], f"{prefix}_bit2")
        gate("MUX", where["out"], [x[1], x[2], f"{prefix}_clamp"], f"{prefix}_bit1")
        gate("MUX", where["bit0"], [x[0], tap[2], f"{prefix}_clamp"], f"{prefix}_bit0")
        for bit in (2, 1, 0):
            lines.append(f"eco_connect u_output.m_axis_tdata\\[{base + bit}\\]\\$_DFF_PP0_/D {prefix}_bit{bit}")

    lines.append("")
    lines.append(f"# spares taken: {len(groups.taken)}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
