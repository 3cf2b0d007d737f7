# The self-test's start lies after the dump's end.
# edit: LOG
# expect: the selftest event at 900000\.000 ns has no window on both sides
s/^PEAK EVENT selftest 0 .*/PEAK EVENT selftest 0 900000.000/
