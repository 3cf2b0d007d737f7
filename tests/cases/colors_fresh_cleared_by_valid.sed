# file: rtl/dof_tile.sv
# A valid beat without blur ends the first beat's wait (sign-off mutant 90 of release 1.3's tile).
# expect: BENCH FAIL
s/if (tap_valid \& tap_blur) begin/if (tap_valid) begin/
