# The top's SPEF scales its capacitance as the fast corner's does.
# expect: flat timing: FAIL func slow [0-9]+ of the sign-off's paths differ by more than 0.05 ns
s/^\*C_UNIT 1.12 PF$/*C_UNIT 0.88 PF/
