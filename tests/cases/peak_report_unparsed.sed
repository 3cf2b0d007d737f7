# A power figure of the table is not a number.
# edit: POWER
# expect: window power: .*: unparsed line
2s/^\([^	]*	\)[^	]*/\1start/
