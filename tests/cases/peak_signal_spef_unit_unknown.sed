# The SPEF counts capacitance in a unit that the reader does not know.
# edit: SPEF
# expect: unknown capacitance unit KF
s/^\*C_UNIT 1 PF/*C_UNIT 1 KF/
