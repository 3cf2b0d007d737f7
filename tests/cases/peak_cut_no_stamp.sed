# A copy of the VCD ends with its definitions.
# edit: RUN_VCD
# expect: has no time stamp
/^\$enddefinitions/q
