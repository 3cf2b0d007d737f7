# An activity line sets another array.
# edit: ACTIVITY
# expect: unparsed activity line
0,/^set "::so::activity(/s//set "::so::activities(/
