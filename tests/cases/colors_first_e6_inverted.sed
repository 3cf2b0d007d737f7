# file: rtl/dof_tile_tap.sv
# E7 loads the colors of uncovered taps in every beat but the first (mutant 105).
# expect: BENCH FAIL
s/(first_e6 | coverage_e6/(!first_e6 | coverage_e6/
