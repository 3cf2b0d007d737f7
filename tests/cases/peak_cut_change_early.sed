# A value change comes before the first time stamp, and the copy stops early.
# edit: RUN_VCD
# expect: has changes before its first time stamp
/^\$enddefinitions/a 1!
4000000q
