# The activity table lacks the root clock buffer's output.
# edit: ACTIVITY
# expect: clknet_0_clk: its driver clkbuf_0_clk\.X has no activity
/activity(clkbuf_0_clk\.X)/d
