# A read during a write returns the word as it was before the write, where
# the kit's model returns the word written.
# expect: ^MISMATCH at .*, after (functional|BIST) write and read .*: A_DOUT kit [0-9a-fxXzZ]+, ours [0-9a-fxXzZ]+$
# expect: ^SRAM MODEL FAIL: seed 1,
/^      memory\[address\] = merged;$/d
s/^      if (read == 1'b1) read_data <= merged;$/      if (read == 1'b1) read_data <= memory[address];\n      memory[address] = merged;/
