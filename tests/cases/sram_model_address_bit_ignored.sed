# Address bit 5 is ignored, so words 32 apart are one word.
# expect: ^MISMATCH at .*read.*: A_DOUT kit [0-9a-fxXzZ]+, ours [0-9a-fxXzZ]+$
# expect: ^SRAM MODEL FAIL: seed 1,
s/^  wire \[7:0\]  address = bist ? A_BIST_ADDR : A_ADDR;$/  wire [7:0]  address = (bist ? A_BIST_ADDR : A_ADDR) \& 8'hdf;/
