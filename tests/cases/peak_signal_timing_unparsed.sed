# A line of the timing table lost a column.
# edit: TIMING
# expect: signal current: .*: unparsed line
2s/	[^	]*$//
