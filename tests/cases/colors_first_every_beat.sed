# file: rtl/dof_tile.sv
# Every beat loads every tap's colors, as if each were the first (mutant 91).
# expect: BENCH FAIL
s/first_e5 <= fresh \& tap_valid \& tap_blur;/first_e5 <= 1'b1;/
