#!/usr/bin/env python3
"""Flops on each scan chain of a placed DEF, through hardened blocks: scan_lengths.py TOP.def [VIEW=BLOCK.def ...]"""

import argparse
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w*$")
SCAN_CELLS = re.compile(r"sg13g2_sdf\w*$")


def statements(path, section):
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"END {section}"):
                break
            if inside:
                text.append(line)
            elif line.startswith(f"{section} "):
                inside = True
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    for statement in " ".join(text).split(";"):
        if statement.strip():
            yield statement.split()


class Layout:
    def __init__(self, path):
        self.path = path
        self.master = {}
        for words in statements(path, "COMPONENTS"):
            if words[0] == "-":
                self.master[words[1]] = words[2]
        self.loads = {}
        self.net_of = {}
        for words in statements(path, "NETS"):
            if words[0] != "-":
                continue
            net = words[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
            self.loads[net] = pins
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net

    # The repair places buffers, hold delays and inverters on chain nets, so
    # the search looks through them and counts the inversions.
    def successors(self, net, inverted=False, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", inverted, pin))
                continue
            master = self.master.get(instance, "")
            if pin == "SCD" and SCAN_CELLS.match(master):
                found.append(("flop", inverted, instance))
            elif pin.startswith("scan_in") and not master.startswith("sg13g2_"):
                found.append(("block", inverted, instance, pin))
            elif pin == "A" and instance not in seen and BUFFERS.match(master):
                seen.add(instance)
                found.extend(self.successors(self.net_of.get((instance, "X")), inverted, seen))
            elif pin == "A" and instance not in seen and INVERTERS.match(master):
                seen.add(instance)
                found.extend(self.successors(self.net_of.get((instance, "Y")), not inverted, seen))
        return found

    def chains(self, blocks):
        starts = sorted((pin for (instance, pin) in self.net_of if instance == "PIN" and pin.startswith("scan_in")),
                        key=lambda name: int(re.sub(r"\D", "", name)))
        result = {}
        for start in starts:
            count = 0
            inverted = False
            visited = set()
            net = self.net_of[("PIN", start)]
            while True:
                found = self.successors(net)
                if len(found) != 1:
                    where = f"after {count} flops"
                    raise ValueError(f"{self.path}: chain {start} {'stops' if not found else 'forks'} {where}")
                kind = found[0][0]
                inverted ^= found[0][1]
                if kind == "port":
                    result[start] = (found[0][2], count, inverted)
                    break
                if kind == "flop":
                    instance = found[0][2]
                    if instance in visited:
                        raise ValueError(f"{self.path}: chain {start} loops back to {instance}")
                    visited.add(instance)
                    count += 1
                    net = self.net_of.get((instance, "Q"))
                    continue
                instance, pin = found[0][2], found[0][3]
                view = self.master[instance]
                if view not in blocks:
                    raise ValueError(f"{self.path}: chain {start} enters {instance} of {view}, whose DEF was not given")
                inner_out, inner_count, inner_inverted = blocks[view][pin]
                count += inner_count
                inverted ^= inner_inverted
                net = self.net_of.get((instance, inner_out))
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split(":")[0])
    parser.add_argument("top", help="placed DEF of the block")
    parser.add_argument("views", nargs="*", help="VIEW=DEF of each hardened block")
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.views:
            view, path = entry.split("=", 1)
            blocks[view] = Layout(path).chains({})
        chains = Layout(arguments.top).chains(blocks)
    except (OSError, ValueError) as error:
        print(f"scan lengths: {error}", file=sys.stderr)
        return 1
    if not chains:
        print(f"scan lengths: {arguments.top} has no scan_in ports", file=sys.stderr)
        return 1

    # chain, flops and 1 where the chain inverts its data
    for start, (end, count, inverted) in chains.items():
        chain = int(re.sub(r"\D", "", start))
        if int(re.sub(r"\D", "", end)) != chain:
            print(f"scan lengths: chain {start} ends at {end}", file=sys.stderr)
            return 1
        print(chain, count, int(inverted))
    return 0


if __name__ == "__main__":
    sys.exit(main())
