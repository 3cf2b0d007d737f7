# The east tile column moves 10 um further east.
# expect: channel between u_tile1 and u_tile2 is [0-9.]+ um, more than 25
# expect: channel between u_tile4 and u_tile5 is [0-9.]+ um, more than 25
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
for tile in ("u_tile2", "u_tile5"):
    layout.move_component(tile, 10000, 0)
layout.write()
