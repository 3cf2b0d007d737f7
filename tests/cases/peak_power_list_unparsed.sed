# The window list is written with spaces in place of tabs.
# edit: LIST
# expect: window power: unparsed line in
s/	/ /g
