# The die's outline is taken out, so no pin can be put on an edge.
# expect: FAIL no DIEAREA line
/^DIEAREA /d
