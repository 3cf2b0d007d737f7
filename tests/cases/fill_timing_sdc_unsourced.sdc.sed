# The func constraints call a command that does not exist, so they fail to source.
# expect: fill timing: constraints .*/func\.sdc of mode func failed: .*create_clocks
s/^create_clock -name clk /create_clocks -name clk /
