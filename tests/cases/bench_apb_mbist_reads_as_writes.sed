# file: rtl/dof_mbist.sv
# run: +test=apb
# Every read of a run becomes a write. The macros write through, so the
# read-data flops take the expected word, good SRAMs pass and every
# injection fails as predicted. Only the stored bit changed after element 0
# shows it, because element 1 writes it over instead of reading it.
# expect: stored bit in SRAM 2, element 1, background 0, SRAM 2 word 100 bit 5 changed from 0 before element 1 of background 0
# expect: ERROR at .* \(apb\): stored bit in SRAM 2, element 1, background 0: s_axis_tready low for 2568 clocks in a run of 1 backgrounds, expected 2664
# expect: ERROR at .* \(apb\): stored bit in SRAM 2, element 1, background 0: MBIST_STATUS reads 0000000a, expected 00040002
# expect: BENCH FAIL: 5 errors in apb
s/assign test_write = !operation_read;/assign test_write = 1'b1;/
