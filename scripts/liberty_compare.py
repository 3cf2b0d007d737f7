#!/usr/bin/env python3
"""Largest change of each kind of timing arc between two views of a block:
liberty_compare.py OLD.lib NEW.lib [--top N]

For every pin, related pin and timing type, the largest value of its delay
and constraint tables is compared. Pins are grouped by bus name.
"""

import argparse
import re
import sys


def arcs(path):
    """{(pin group, related pin group, timing type): largest table value} of one file"""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = re.sub(r"\[\d+\]$", "", pin.group(1))
        depth, index = 1, pin.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[pin.end():index]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            start, depth, end = timing.end(), 1, timing.end()
            while depth and end < len(body):
                depth += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            block = body[start:end]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', block)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", block)
            values = [float(value) for group in re.findall(r'values\s*\(([^)]*)\)', block)
                      for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", group)]
            if not values:
                continue
            key = (name, re.sub(r"\[\d+\]$", "", related.group(1).strip()) if related else "-",
                   kind.group(1) if kind else "combinational")
            found[key] = max(found.get(key, float("-inf")), max(values))
    if not found:
        sys.exit(f"{path}: no timing arc found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", type=int, default=8)
    options = parser.parse_args()
    old, new = arcs(options.old), arcs(options.new)
    lost = sorted(set(old) - set(new))
    gained = sorted(set(new) - set(old))
    changes = sorted(((new[key] - old[key], key) for key in set(old) & set(new)),
                     key=lambda item: -abs(item[0]))
    print(f"{len(old)} arcs in {options.old}, {len(new)} in {options.new}, "
          f"{len(lost)} only in the first, {len(gained)} only in the second")
    for key in lost[:options.top]:
        print(f"only in the first: {key[0]} from {key[1]}, {key[2]}")
    for key in gained[:options.top]:
        print(f"only in the second: {key[0]} from {key[1]}, {key[2]}")
    print(f"{'pin':24s} {'related':12s} {'type':22s} {'old ns':>9s} {'new ns':>9s} {'change ps':>10s}")
    for change, key in changes[:options.top]:
        print(f"{key[0]:24s} {key[1]:12s} {key[2]:22s} {old[key]:9.4f} {new[key]:9.4f} {1000 * change:+10.1f}")


if __name__ == "__main__":
    main()
