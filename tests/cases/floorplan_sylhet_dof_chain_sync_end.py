# Chain 19 is cut short after the first stage of a synchronizer.
# expect: chain scan_in\[19\]: ends on synchronizer stage u_apb\.u_core_alive_sync\.stage1
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
stage = layout.net_with(r"\( u_apb\.u_core_alive_sync\.stage1\S* Q \)")
for connection in layout.connections(stage):
    if connection.endswith(" SCD )"):
        layout.remove(connection)
feed = layout.port_feed("scan_out[19]")
layout.remove(feed)
layout.add(stage, feed)
layout.write()
