# The clock input's net keeps its connections and loses every wire.
# edit: DEF
# expect: clk has no wire in
/^    - clk ( PIN clk ) /,/; *$/{
  /^    - clk /!d
  s/ *$/ ;/
}
