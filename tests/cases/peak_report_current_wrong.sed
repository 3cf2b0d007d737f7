# The current of the first window does not follow from its power.
# edit: POWER
# expect: mA is not [0-9.]+ mW at 1\.2 V
2s/^\(\([^	]*	\)\{4\}\)[^	]*/\1999.0/
