# The last clk chain runs on into the pclk chain.
# expect: chain scan_in\[18\]: flops of several clocks \['clk', 'pclk'\]
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
tail = layout.port_feed("scan_out[18]")
tail_net = layout.net_of(tail)
layout.remove(tail)
for head in layout.port_loads("scan_in[19]"):
    layout.remove(head)
    layout.add(tail_net, head)
layout.write()
