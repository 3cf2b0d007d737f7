# The second time stamp goes back to 1 ps, and the copy stops early.
# edit: RUN_VCD
# expect: time stamp #1 after #[0-9]+
/^\$dumpvars/,/^#/s/^#.*/#1/
4000000q
