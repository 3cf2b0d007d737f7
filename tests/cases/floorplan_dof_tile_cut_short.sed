# The file ends in the middle of the nets.
# expect: no END DESIGN, the file is cut short
/^    - clk /,$ d
