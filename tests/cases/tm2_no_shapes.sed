# The TopMetal2 grid is drawn on TopMetal1, which leaves the check nothing to measure.
# expect: FAIL no TopMetal2 shape
s/TopMetal2/TopMetal1/g
