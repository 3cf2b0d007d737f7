# The SPEF states no capacitance unit.
# edit: SPEF
# expect: gives no capacitance unit before its nets
/^\*C_UNIT/d
