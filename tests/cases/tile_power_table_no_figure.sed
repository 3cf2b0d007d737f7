# run: 7.41ns/own
# The own bench's run at 7.41 ns gives no power figure.
# expect: no power_mw figure
/^  "power_mw": /d
