# The timing table gives no transition for the clock input.
# edit: TIMING
# expect: clk: no transition time at its driver clk
s/^\(clk	[^	]*	[^	]*	[^	]*	\).*/\1-/
