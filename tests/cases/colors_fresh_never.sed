# file: rtl/dof_tile.sv
# No beat after reset loads every tap's colors (mutant 106).
# expect: BENCH FAIL
s/fresh <= 1'b1;/fresh <= 1'b0;/
