# The VCD's definitions hold no variable.
# edit: RUN_VCD
# expect: the VCD defines no variable
/^\$var /d
/^\$enddefinitions/q
