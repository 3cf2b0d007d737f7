"""Density of each fill layer of a GDS: python3 layer_density.py GDS [TOP]

Prints each layer's drawn and fill area in percent of the top cell's box,
as the kit's density rules count them (drawn and fill together).
"""

import sys

import klayout.db as db

LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
          "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL = 22

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2]) if len(sys.argv) > 2 else layout.top_cell()
if top is None:
    sys.exit(f"layer_density: no top cell in {sys.argv[1]}")
area = top.bbox().area()
print(f"{'layer':<10} {'drawn':>7} {'fill':>7} {'total':>7}")
for name, number in LAYERS.items():
    parts = []
    for datatype in (0, FILL):
        index = layout.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        region.merge()
        parts.append(region)
    total = (parts[0] + parts[1]).area()
    print(f"{name:<10} {100 * parts[0].area() / area:6.2f}% {100 * parts[1].area() / area:6.2f}% "
          f"{100 * total / area:6.2f}%")
