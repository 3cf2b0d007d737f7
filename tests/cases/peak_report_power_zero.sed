# The first window reads no power.
# edit: POWER
# expect: w[0-9]+ has no positive power
2s/^\(\([^	]*	\)\{3\}\)[^	]*	[^	]*/\10.0	0.0/
