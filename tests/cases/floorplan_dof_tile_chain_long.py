# The end of chain 0 drives the head of chain 1, which makes one chain of both.
# expect: chain scan_in\[0\]: [0-9]+ flops, more than 1000
# expect: 1 complete scan chains, expected 2
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
tail = layout.port_feed("scan_out[0]")
tail_net = layout.net_of(tail)
layout.remove(tail)
for head in layout.port_loads("scan_in[1]"):
    layout.remove(head)
    layout.add(tail_net, head)
layout.write()
