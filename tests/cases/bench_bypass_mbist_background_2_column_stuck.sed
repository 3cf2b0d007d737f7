# file: rtl/dof_mbist_pattern.sv
# run: +test=bypass
# Bit 1 of every row is 1 in background 2. The controller writes and
# expects the same wrong word, so good SRAMs pass, and the stored bit 41
# that the case changes already holds 1 before the change.
# expect: ERROR at .* \(bypass\): stored bit in SRAM 8, element 3, background 2: bit 41 held 1 before the change, expected 0
# expect: ERROR at .* \(bypass\): stored bit in SRAM 8, element 3, background 2: MBIST_READ_LOW reads cececece, expected cccccccc
# expect: BENCH FAIL: 3 errors in bypass
s/3'd2: column\[j\] = position\[1\];/3'd2: column[j] = position[1] || j == 1;/
