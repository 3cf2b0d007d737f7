# file: rtl/dof_mbist.sv
# run: +test=bypass
# Element 3 runs up instead of down. Good SRAMs still pass, and only the
# address of the first failure of an injection over a range shows it.
# expect: ERROR at .* \(bypass\): injection in SRAM 7, element 3, background 6: MBIST_FAIL reads 00076300, expected 000763ff
# expect: BENCH FAIL: 1 errors in bypass
s/assign down = (element == 3'd3) || (element == 3'd4);/assign down = (element == 3'd4);/
