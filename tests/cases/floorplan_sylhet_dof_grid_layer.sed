# The upright straps are drawn on Metal3.
# expect: grid wires on \['Metal3'\]
# expect: no grid straps on \['TopMetal1'\]
s/\(ROUTED\|NEW\) TopMetal1 2200 /\1 Metal3 2200 /
