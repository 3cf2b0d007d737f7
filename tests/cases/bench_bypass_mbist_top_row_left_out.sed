# file: rtl/dof_mbist_channel.sv
# run: +test=bypass
# The compare of the rows that hold no injected bit leaves out row 5, bits
# 40 to 47. An injection still fails through the injected row's own
# compare, so only a stored bit in row 5 shows it.
# expect: stored bit in SRAM 8, element 3, background 2, SRAM 8 word 60 bit 41 changed from 0 before element 3 of background 2
# expect: ERROR at .* \(bypass\): stored bit in SRAM 8, element 3, background 2: MBIST_STATUS reads 0000000a, expected 01000002
# expect: BENCH FAIL: 6 errors in bypass
s/other_fail = other_fail || row_fail\[m\];/other_fail = other_fail || (row_fail[m] \&\& m != 5);/
