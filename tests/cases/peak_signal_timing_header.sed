# The timing table's columns are named otherwise.
# edit: TIMING
# expect: is not a table of the signal timing
1s/slew_ns/slew/
