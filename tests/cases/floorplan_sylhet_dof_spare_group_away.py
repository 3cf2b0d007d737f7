# Spare group output1 and its ties are moved 400 um west of the E17 flops.
# expect: FAIL spare group output1 (stands [0-9]+ um from the centroid|has no anchor nearer)
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
names = re.findall(r"^    - (spare_output1_\S+) ", layout.head, re.M)
if not names:
    sys.exit("no spare group output1")
for name in names:
    layout.move_component(name, -400000, 0)
layout.write()
