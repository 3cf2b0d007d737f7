# The power table's columns are named otherwise.
# edit: POWER
# expect: is not a table of the window power
1s/total_mw/total/
