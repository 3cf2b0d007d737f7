# file: rtl/dof_tile_tap.sv
# The colors lose their reset, so a slot that no covered beat has loaded
# keeps X, which its zero weight's Booth rows carry into the sums.
# expect: ERROR: unknown sum bits
# expect: UNCOVERED FAIL
/posedge color_clk_e[67]/s/ or negedge rst_n)/)/
s/color_e\([67]\) <= '0;/color_e\1 <= color_e\1;/
