# The first variable takes an identifier longer than the state table's.
# edit: RUN_VCD
# expect: identifiers of [5-9] characters
0,/^\$var wire 1 \([^ ]*\) /s//$var wire 1 \1wxyz /
/^\$enddefinitions/q
