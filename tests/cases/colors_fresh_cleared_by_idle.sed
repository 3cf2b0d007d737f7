# file: rtl/dof_tile.sv
# The first beat's wait ends in the first clock without a blurred beat (mutant 111).
# expect: BENCH FAIL
s/if (tap_valid \& tap_blur) begin/if (!(tap_valid \& tap_blur)) begin/
