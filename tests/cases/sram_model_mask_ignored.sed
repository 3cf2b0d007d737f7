# A write takes the whole data word, whatever A_BM says.
# expect: ^MISMATCH at .*write.*: A_DOUT kit [0-9a-fxXzZ]+, ours [0-9a-fxXzZ]+$
# expect: ^SRAM MODEL FAIL: seed 1,
s/merged = (memory\[address\] & ~mask) | (data & mask);/merged = data;/
