# An unknown A_MEN or A_WEN is taken as a write, where the kit's model
# makes no write. Only a four-state run can show it.
# expect: ^MISMATCH at .*: A_DOUT kit [0-9a-fxXzZ]+, ours [0-9a-fxXzZ]+$
# expect: ^SRAM MODEL FAIL: seed 1,
s/^    if (enable == 1'b1 \&\& write == 1'b1) begin$/    if (enable !== 1'b0 \&\& write !== 1'b0) begin/
