# The first net's statement begins with a plus.
# edit: DEF
# expect: unparsed net statement
/^NETS /{n;s/^    - /    + /}
