"""Device fill into a block's GDS: python3 add_fill.py GDS TOP FILL.txt

The database has no Activ layer, so the fill of Activ and GatPoly is added
to the top cell of the streamed GDS. Metal fill comes with the DEF.
"""

import sys

import klayout.db as db

DEVICE_FILL = {"Activ": (1, 22), "GatPoly": (5, 22)}

gds_file, top_name, fill_file = sys.argv[1:]
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"add_fill: no cell {top_name} in {gds_file}")

count = 0
with open(fill_file) as fill:
    for line in fill:
        name, *corners = line.split()
        if name in DEVICE_FILL:
            top.shapes(layout.layer(*DEVICE_FILL[name])).insert(db.Box(*map(int, corners)))
            count += 1

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"add_fill: {count} device fill shapes in {gds_file}")
