# a clock buffer's total ten times its parts
# expect: does not add up: clkbuf_leaf_0_clk
/^clkbuf_leaf_0_clk	/s/	4\.896\([0-9]*\)e-5$/	4.896\1e-4/
