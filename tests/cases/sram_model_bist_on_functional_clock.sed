# The BIST port takes over every pin but the clock, so its accesses follow
# A_CLK.
# expect: ^MISMATCH at .*, after BIST .*: (A_DOUT kit [0-9a-fxXzZ]+, ours [0-9a-fxXzZ]+|our A_DOUT changed [0-9]+ ps after the access)$
# expect: ^SRAM MODEL FAIL: seed 1,
s/^  wire        clock = bist ? A_BIST_CLK : A_CLK;$/  wire        clock = A_CLK;/
