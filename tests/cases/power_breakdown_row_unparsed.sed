# a clock buffer's internal power not a number
# expect: not understood: clkbuf_leaf_0_clk
s/^\(clkbuf_leaf_0_clk	[^	]*	\)[^	]*/\1n.a./
