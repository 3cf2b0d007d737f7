# The second time stamp is not a number, and the copy stops early.
# edit: RUN_VCD
# expect: unparsed time stamp #x1
/^\$dumpvars/,/^#/s/^#.*/#x1/
4000000q
