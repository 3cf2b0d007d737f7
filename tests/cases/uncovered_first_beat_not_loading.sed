# file: rtl/dof_tile_tap.sv
# The first blurred beat after reset no longer loads every tap's colors, so
# a slot that no covered beat has loaded keeps X, which its zero weight's
# Booth rows carry into the sums.
# expect: ERROR: unknown sum bits
# expect: UNCOVERED FAIL
s/(first_e\([56]\) | /(1'b0 | /
