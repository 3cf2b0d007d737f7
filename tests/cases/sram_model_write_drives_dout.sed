# A write without A_REN also puts the word written on A_DOUT, which must
# hold the last word read.
# expect: ^MISMATCH at .*, after (functional|BIST) write at .*: A_DOUT kit [0-9a-fxXzZ]+, ours [0-9a-fxXzZ]+$
# expect: ^SRAM MODEL FAIL: seed 1,
s/^      if (read == 1'b1) read_data <= merged;$/      read_data <= merged;/
