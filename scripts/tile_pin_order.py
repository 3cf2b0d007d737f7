#!/usr/bin/env python3
"""Order of the tile's tap words along its pin edge.

Every order of the six slots is scored by the level distance from each slot's
pins to the window column that it takes at each of the six tile positions,
with window column dx placed at the middle of its third of the tile column
(+4 to +2 over the west column, +1 to -1 over the middle, -2 to -4 over the
east). Prints the best, the slot order and the worst, in mm of tap wire.
"""
import argparse
import itertools
import sys

sys.path.insert(0, "scripts")
from gen_dof_pkg import NUM_TILES, assign_tiles, pattern  # noqa: E402

WORD_BITS = 46


def slot_centers(width, pitch, group_gap, west_pins, middle_pins, taps):
    # three slots west of the middle group and three east of it, from the clock pin out
    slot = WORD_BITS * pitch
    middle = width / 2
    west_end = middle - west_pins * pitch - group_gap
    east_start = middle + middle_pins * pitch + group_gap
    west = [west_end - (slot + group_gap) * (k + 0.5) for k in range(taps // 2)]
    east = [east_start + (slot + group_gap) * k + slot / 2 for k in range(taps - taps // 2)]
    return sorted(west) + east


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps-per-tile", type=int, default=6)
    parser.add_argument("--width", type=float, required=True, help="tile die width, um")
    parser.add_argument("--pitch", type=float, default=1.44)
    parser.add_argument("--gap", type=float, default=2.88)
    parser.add_argument("--west-pins", type=int, required=True, help="pins between the clock and slot west of it")
    parser.add_argument("--middle-pins", type=int, required=True, help="pins between the clock and slot east of it")
    args = parser.parse_args()

    taps = args.taps_per_tile
    tiles = assign_tiles(pattern(taps), taps)
    columns = NUM_TILES // 2
    centers = slot_centers(args.width, args.pitch, args.gap, args.west_pins, args.middle_pins, taps)

    def column_x(tile, dx):
        first = 4 - 3 * (tile % columns)
        return (first - dx + 0.5) * args.width / 3

    scores = []
    for order in itertools.permutations(range(taps)):
        total = sum(abs(centers[k] - column_x(tile, tiles[tile][slot][0]))
                    for k, slot in enumerate(order) for tile in range(NUM_TILES))
        scores.append((round(total * WORD_BITS / 1000, 1), order))
    scores.sort()
    natural = next(score for score in scores if score[1] == tuple(range(taps)))
    for label, (total, order) in (("best", scores[0]), ("slot order", natural), ("worst", scores[-1])):
        print(f"{label:10s} {' '.join(map(str, order))}  {total} mm")


if __name__ == "__main__":
    main()
