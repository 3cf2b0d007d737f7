# The extraction with fill holds less capacitance than the one without.
# file: dof_tile/filled/extracted.spef
# expect: fill timing: FAIL dof_tile: the fill adds no capacitance
s/^\*C_UNIT 1 PF$/*C_UNIT 0.9 PF/
