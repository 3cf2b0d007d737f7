#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extracted layout.

Reads a routed DEF and the SPEF that the flow extracted from it, fits each
net's total capacitance and resistance to its wire length per layer and its
via count, and writes the values of each corner, with the sign-off's
capacitance scale of that corner, as a Tcl dictionary.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3", "Via4": "Metal4",
        "TopVia1": "Metal5", "TopVia2": "TopMetal1"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Wire length (um) per layer and via count of every routed signal net."""
    nets = {}
    units = None
    section = None
    name = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                section = None
            elif section == "nets":
                if words[0] == "-":
                    name = unescape(words[1])
                    nets[name] = {"length": dict.fromkeys(LAYERS, 0.0), "vias": 0, "clock": False}
                    continue
                if name is None:
                    continue
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    nets[name]["clock"] = True
                if words[0] in ("+", "NEW") and len(words) > 2 and (words[1] == "ROUTED" or words[0] == "NEW"):
                    layer = words[2] if words[1] == "ROUTED" else words[1]
                    rest = line.split(layer, 1)[1]
                    if "RECT" in rest:
                        continue
                    points = POINT.findall(rest)
                    tail = rest.rsplit(")", 1)[-1].split()
                    if tail and tail[0] not in (";",) and not tail[0].startswith("+"):
                        nets[name]["vias"] += 1
                    if layer not in LAYERS:
                        continue
                    previous = None
                    for x, y in points:
                        if previous is not None:
                            px, py = previous
                            x = px if x == "*" else x
                            y = py if y == "*" else y
                            nets[name]["length"][layer] += (abs(float(x) - float(px)) + abs(float(y) - float(py)))
                        else:
                            if x == "*" or y == "*":
                                sys.exit(f"wire fit: unparsed wire in {path}: {line.strip()}")
                        previous = (x, y)
    if units is None or not nets:
        sys.exit(f"wire fit: no units or no nets in {path}")
    for net in nets.values():
        for layer in LAYERS:
            net["length"][layer] /= units
    return nets


def read_spef(path):
    """Total capacitance (pF, nominal) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    cap_unit = None
    res_unit = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                words = line.split()
                key = words[1]
                current = unescape(names.get(key, key))
                nets[current] = [float(words[2]) * cap_unit, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None if not line.startswith("*CAP") else "cap"
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and current is not None:
                words = line.split()
                if len(words) == 4:
                    nets[current][1] += float(words[3]) * res_unit
    if cap_unit is None or res_unit is None or not nets:
        sys.exit(f"wire fit: no units or no nets in {path}")
    return nets


def fit(rows, values):
    matrix = numpy.array(rows)
    solution, *_ = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)
    predicted = matrix @ solution
    error = numpy.abs(predicted - values) / numpy.maximum(values, 1e-12)
    return solution, float(numpy.median(error))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--scale", action="append", default=[], help="CORNER=FACTOR of capacitance")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--label", help="what the layout and the extraction are, for the header")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    extracted = read_spef(args.spef)
    used = [layer for layer in LAYERS
            if sum(net["length"][layer] for net in layout.values()) > 1000.0]

    rows = {"signal": [], "clock": []}
    caps = {"signal": [], "clock": []}
    resistances = {"signal": [], "clock": []}
    for name, net in layout.items():
        total = sum(net["length"].values())
        if total < args.min_length or name not in extracted:
            continue
        kind = "clock" if net["clock"] else "signal"
        rows[kind].append([net["length"][layer] for layer in used] + [net["vias"]])
        caps[kind].append(extracted[name][0])
        resistances[kind].append(extracted[name][1])
    if len(rows["signal"]) < 1000:
        sys.exit("wire fit: fewer than 1000 signal nets to fit")

    everything = rows["signal"] + rows["clock"]
    layer_cap, cap_error = fit(everything, caps["signal"] + caps["clock"])
    layer_res, res_error = fit(everything, resistances["signal"] + resistances["clock"])

    averages = {}
    for kind in ("signal", "clock"):
        if not rows[kind]:
            sys.exit(f"wire fit: no {kind} nets")
        length = sum(sum(row[:-1]) for row in rows[kind])
        averages[kind] = (sum(resistances[kind]) / length, sum(caps[kind]) / length)

    scales = {}
    for item in args.scale:
        corner, factor = item.split("=")
        scales[corner] = float(factor)
    if not scales:
        sys.exit("wire fit: no corner scale given")

    with open(args.out, "w") as out:
        source = args.label or f"{args.def_file} and {args.spef}"
        out.write(f"# Generated by scripts/wire_rc_fit.py from {source}\n")
        out.write(f"# ({len(everything)} nets; median error {cap_error:.1%} in capacitance, "
                  f"{res_error:.1%} in resistance).\n")
        out.write("# Wire resistance (kohm/um) and capacitance (pF/um) of each corner, with the\n")
        out.write("# sign-off's capacitance scale, by layer and as averages of signal and clock nets.\n")
        out.write("set wire_rc {\n")
        for corner, factor in scales.items():
            out.write(f"  {corner} {{\n")
            for index, layer in enumerate(used):
                res = max(layer_res[index], 1e-6) / 1e3
                cap = max(layer_cap[index], 1e-9) * factor
                out.write(f"    {layer} {{{res:.5e} {cap:.5e}}}\n")
            for kind in ("signal", "clock"):
                res, cap = averages[kind]
                out.write(f"    {kind} {{{res / 1e3:.5e} {cap * factor:.5e}}}\n")
            out.write("  }\n")
        out.write("}\n")
    for index, layer in enumerate(used):
        print(f"{layer}: {layer_res[index]:.4f} ohm/um, {layer_cap[index] * 1e3:.4f} fF/um")
    print(f"via: {layer_res[-1]:.2f} ohm, {layer_cap[-1] * 1e3:.4f} fF")
    print(f"capacitance median error {cap_error:.1%}, resistance {res_error:.1%}")


main()
