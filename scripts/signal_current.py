#!/usr/bin/env python3
"""RMS current of the clock nets and the busiest nets of one level against the DC limit of their narrowest wire."""

import argparse
import math
import re
import sys


class Failure(Exception):
    pass


# Maximum DC current of a wire at 105 C for 11 years, SG13G2 Process
# Specification, section Maximum Current Densities: a layer's density in
# mA/um, and a fixed limit for narrow wires in a width range.
LIMITS = {
    "Metal1": (1.0, (0.16, 0.36, 0.36)),
    "Metal2": (2.0, (0.20, 0.30, 0.60)),
    "Metal3": (2.0, (0.20, 0.30, 0.60)),
    "Metal4": (2.0, (0.20, 0.30, 0.60)),
    "Metal5": (2.0, (0.20, 0.30, 0.60)),
    "TopMetal1": (15.0, None),
    "TopMetal2": (16.0, None),
}


def wire_limit(layer, width):
    """DC limit in mA of a wire of this width in um."""
    density, narrow = LIMITS[layer]
    if narrow and narrow[0] - 1e-9 <= width <= narrow[1] + 1e-9:
        return narrow[2]
    return density * width


def plain(name):
    return name.replace("\\", "")


def read_lef_widths(path):
    widths = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
            elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
                widths.setdefault(layer, float(words[1]))
    missing = [name for name in LIMITS if name not in widths]
    if missing:
        raise Failure(f"{path} gives no width for {', '.join(missing)}")
    return widths


def def_sections(path):
    """Units, non-default rules and the NETS section's statements of a DEF."""
    units = None
    rules = {}
    statements = []
    section = None
    rule = None
    text = []
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "NONDEFAULTRULES":
                    section = "rules"
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if section == "rules":
                if words[:2] == ["END", "NONDEFAULTRULES"]:
                    section = None
                elif words[0] == "-":
                    rule = words[1]
                    rules[rule] = {}
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
                continue
            if words[:2] == ["END", "NETS"]:
                section = None if text else "done"
                break
            if not text:
                start = number
            text.extend(words)
            if words[-1] == ";":
                statements.append((start, text))
                text = []
    if units is None:
        raise Failure(f"{path} has no UNITS DISTANCE MICRONS")
    if section != "done":
        raise Failure(f"{path} has no complete NETS section")
    return units, rules, statements


def parse_net(path, start, words, units, widths, rules):
    """Name, use and wires (layer, width in um, length in um) of one net."""
    if words[0] != "-" or len(words) < 3:
        raise Failure(f"{path}:{start}: unparsed net statement")
    name = plain(words[1])
    use = "SIGNAL"
    rule = None
    wires = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        index = end + 1

    def unparsed(at):
        raise Failure(f"{path}:{start}: net {name}: unparsed '{' '.join(words[at:at + 6])}'")

    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            unparsed(index)
        keyword = words[index + 1]
        index += 2
        if keyword == "USE":
            use = words[index]
            index += 1
        elif keyword == "NONDEFAULTRULE":
            rule = words[index]
            if rule not in rules:
                raise Failure(f"{path}:{start}: net {name} takes the undefined rule {rule}")
            index += 1
        elif keyword in ("SOURCE", "WEIGHT"):
            index += 1
        elif keyword == "ROUTED":
            while True:
                layer = words[index]
                if layer not in LIMITS:
                    raise Failure(f"{path}:{start}: net {name} has a wire on layer {layer}, which has no limit")
                index += 1
                width = None
                if words[index] == "TAPER":
                    width = widths[layer]
                    index += 1
                elif rule and layer in rules[rule]:
                    width = rules[rule][layer] / units
                else:
                    width = widths[layer]
                point = None
                via = False
                while index < len(words) and words[index] not in ("NEW", "+", ";"):
                    word = words[index]
                    if word == "(":
                        if via:
                            raise Failure(f"{path}:{start}: net {name} continues past a via")
                        end = words.index(")", index)
                        coordinates = words[index + 1:end]
                        if len(coordinates) not in (2, 3):
                            unparsed(index)
                        x, y = coordinates[:2]
                        x = point[0] if x == "*" else int(x)
                        y = point[1] if y == "*" else int(y)
                        if point is not None:
                            if point[0] != x and point[1] != y:
                                raise Failure(f"{path}:{start}: net {name} has a diagonal wire on {layer}")
                            length = abs(point[0] - x) + abs(point[1] - y)
                            if length:
                                wires.append((layer, width, length / units))
                        point = (x, y)
                        index = end + 1
                    elif word == "RECT":
                        if words[index + 1] != "(" or words[index + 6] != ")":
                            unparsed(index)
                        # A patch adds metal to the wire and via shapes beside it and
                        # narrows no path, so only the segments count.
                        index += 7
                    elif word in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                        unparsed(index)
                    elif point is not None and not via:
                        via = True
                        index += 1
                    else:
                        unparsed(index)
                if index < len(words) and words[index] == "NEW":
                    index += 1
                    continue
                break
        else:
            unparsed(index - 2)
    return name, use, wires


def read_spef(path):
    """Total capacitance in pF of every net of a SPEF."""
    names = {}
    caps = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                if scale is None:
                    raise Failure(f"{path} gives no capacitance unit before its nets")
                words = line.split()
                name = names.get(words[1], words[1])
                caps[plain(name)] = float(words[2]) * scale
            elif line.startswith("*C_UNIT"):
                words = line.split()
                factor = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}.get(words[2].upper())
                if factor is None:
                    raise Failure(f"{path}: unknown capacitance unit {words[2]}")
                scale = float(words[1]) * factor
            elif line.startswith("*") and not line.startswith("*D_NET") and len(line) > 1 and line[1].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if not caps:
        raise Failure(f"{path} holds no net")
    return caps


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as table:
        for line in table:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[plain(match.group(1))] = float(match.group(2))
            elif line.startswith("set "):
                raise Failure(f"{path}: unparsed activity line: {line.strip()[:80]}")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_timing(path):
    timing = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["net", "driver", "pin_pf", "wire_pf", "slew_ns"]:
            raise Failure(f"{path} is not a table of the signal timing")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Failure(f"{path}: unparsed line: {line.strip()[:80]}")
            net, driver, pin, wire, slew = fields
            timing[net] = (driver, float(pin), float(wire), None if slew == "-" else float(slew))
    return timing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--busiest", type=int, default=10)
    parser.add_argument("--cap-tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    widths = read_lef_widths(args.lef)
    units, rules, statements = def_sections(args.def_file)
    caps = read_spef(args.spef)
    activity = read_activity(args.activity)
    timing = read_timing(args.timing)

    nets = {}
    for start, words in statements:
        name, use, wires = parse_net(args.def_file, start, words, units, widths, rules)
        nets[name] = (use, wires)

    # clock nets, then the busiest routed nets by the toggles of their driver
    def density(name):
        driver = timing[name][0] if name in timing else "-"
        if driver == "-" or "," in driver:
            return None
        return activity.get(driver)

    clocks = sorted(name for name, (use, wires) in nets.items() if use == "CLOCK")
    if not clocks:
        raise Failure(f"{args.def_file} has no clock net")
    others = []
    for name, (use, wires) in nets.items():
        if use == "CLOCK" or not wires or name not in caps:
            continue
        rate = density(name)
        if rate is not None:
            others.append((-rate, -caps[name], name))
    busiest = [name for _, _, name in sorted(others)[:args.busiest]]
    if len(busiest) < args.busiest:
        raise Failure(f"only {len(busiest)} routed nets with a driver's activity, not {args.busiest}")

    fastest = max(activity.get(timing[name][0], 0.0) for name in clocks if name in timing)
    rows = []
    problems = []
    for group, names in (("clock", clocks), ("busiest", busiest)):
        for name in names:
            kind = group
            use, wires = nets[name]
            if name not in caps:
                problems.append(f"{name} is not in {args.spef}")
                continue
            if name not in timing:
                problems.append(f"{name} is not in {args.timing}")
                continue
            driver, pin_pf, wire_pf, slew = timing[name]
            if driver == "-" or "," in driver:
                problems.append(f"{name} has {'no driver' if driver == '-' else 'drivers ' + driver}")
                continue
            if driver not in activity:
                problems.append(f"{name}: its driver {driver} has no activity in {args.activity}")
                continue
            if slew is None or slew <= 0:
                problems.append(f"{name}: no transition time at its driver {driver}")
                continue
            if not wires:
                problems.append(f"{name} has no wire in {args.def_file}")
                continue
            if abs(wire_pf - caps[name]) > args.cap_tolerance / 100 * max(caps[name], 1e-6):
                problems.append(f"{name}: the timing read {wire_pf:.6f} pF of wire, {args.spef} gives {caps[name]:.6f} pF")
                continue
            capacitance = caps[name] + pin_pf
            rate = activity[driver]
            # A clock net that the workload leaves still, such as a test
            # clock behind its gate, is held at the level's fastest clock.
            if kind == "clock" and rate == 0:
                kind, rate = "still clock", fastest
            # Every transition moves C V through the wire within the driver's
            # transition time, so the current is C V / t for a share f t of the time.
            charge = capacitance * 1e-12 * args.voltage
            rms_ma = 1e3 * charge * math.sqrt(rate / (slew * 1e-9))
            limit = min(wire_limit(layer, width) for layer, width, _ in wires)
            narrowest = [(layer, width) for layer, width, _ in wires if wire_limit(layer, width) <= limit + 1e-9]
            width = min(width for _, width in narrowest)
            layer = ",".join(sorted({layer for layer, _ in narrowest}))
            rows.append((kind, name, driver, caps[name], pin_pf, capacitance, rate, slew, rms_ma,
                         layer, width, limit, 100 * rms_ma / limit))

    if problems:
        raise Failure(f"{len(problems)} nets can't be checked: " + "; ".join(problems[:5]))

    with open(args.table, "w") as table:
        table.write("\t".join(("kind", "net", "driver", "wire_pf", "pin_pf", "total_pf", "toggles_per_s", "slew_ns",
                               "rms_ma", "layer", "width_um", "limit_ma", "use_pct")) + "\n")
        for row in rows:
            table.write("\t".join((row[0], row[1], row[2], f"{row[3]:.6f}", f"{row[4]:.6f}", f"{row[5]:.6f}",
                                   f"{row[6]:.6g}", f"{row[7]:.4f}", f"{row[8]:.5f}", row[9], f"{row[10]:.3f}",
                                   f"{row[11]:.3f}", f"{row[12]:.2f}")) + "\n")

    for kind in ("clock", "still clock", "busiest"):
        subset = [row for row in rows if row[0] == kind]
        if not subset:
            continue
        worst = max(subset, key=lambda row: row[12])
        print(f"signal current: {args.level} {len(subset)} {kind} nets, the most used {worst[1]}"
              f" {worst[8]:.4f} mA against {worst[11]:.2f} mA on {worst[9]} {worst[10]:.2f} um ({worst[12]:.1f}%)")
    over = [row for row in rows if row[12] > 100.0]
    for row in over:
        print(f"signal current: {args.level} {row[1]} {row[8]:.4f} mA is above the {row[11]:.2f} mA"
              f" of its {row[10]:.2f} um {row[9]} wire")
    print(f"signal current: {args.level} table in {args.table}")
    return 1 if over else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"signal current: {failure}", file=sys.stderr)
        sys.exit(1)
