# The VCD's definitions lack the timescale.
# edit: RUN_VCD
# expect: has no timescale
/^\$timescale/d
/^\$enddefinitions/q
