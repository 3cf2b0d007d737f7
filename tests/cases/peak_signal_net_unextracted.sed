# The clock input's net loses its name in the parasitics, so it has no extracted capacitance.
# edit: SPEF
# expect: nets can't be checked: clk is not in
/^\*[0-9]* clk$/d
