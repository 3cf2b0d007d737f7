# The window list names a VCD that is not there.
# edit: LIST
# expect: window power: window w[0-9]+ has no VCD
s/	[^	]*$/	build\/peak_current\/cases\/missing.vcd/
