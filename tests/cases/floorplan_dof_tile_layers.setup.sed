# The tile's signals may use Metal5, where its supply pins are.
# expect: signal_layers end at Metal5, expected Metal4
s/^set signal_layers Metal2-Metal4/set signal_layers Metal2-Metal5/
