# The top's SPEF loses the net of the input apb_paddr[0].
# expect: flat timing: FAIL func slow 1 loaded drivers without parasitics, such as apb_paddr\[0\]
/^\*D_NET \*3 /,/^\*END/d
