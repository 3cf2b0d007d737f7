# The BIST port never takes over, so A_BIST_EN at 1 leaves the functional
# port in use.
# expect: ^MISMATCH at .*, after BIST .*: A_DOUT kit [0-9a-fxXzZ]+, ours [0-9a-fxXzZ]+$
# expect: ^SRAM MODEL FAIL: seed 1,
s/^  wire        bist = (A_BIST_EN == 1'b1);$/  wire        bist = 1'b0;/
