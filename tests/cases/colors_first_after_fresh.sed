# file: rtl/dof_tile.sv
# Every blurred beat but the first loads every tap's colors (the top's sign-off mutant 100 of release 1.3).
# expect: BENCH FAIL
s/first_e5 <= fresh \& tap_valid/first_e5 <= !fresh \& tap_valid/
