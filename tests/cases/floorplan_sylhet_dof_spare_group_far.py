# The pass counter's one group and its ties are moved 400 um north, away
# from every anchor that it serves.
# expect: FAIL spare group pass_count0 stands [0-9]+ um from the centroid of its anchors, beyond the reach of 250 um
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
names = re.findall(r"^    - (spare_pass_count0_\S+) ", layout.head, re.M)
if not names:
    sys.exit("no spare group pass_count0")
for name in names:
    layout.move_component(name, 0, 400000)
layout.write()
