# a clock buffer's total far above its parts
# expect: does not add up: clkbuf_leaf_0_clk
/^clkbuf_leaf_0_clk	/s/	[^	]*$/	1.0/
