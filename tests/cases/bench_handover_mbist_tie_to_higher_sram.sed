# file: rtl/dof_mbist.sv
# run: +test=handover +seed=8
# When several SRAMs fail first in one clock, the highest number is
# reported instead of the lowest. An injection fails in one SRAM only, so
# only the stored bit in SRAM 1 that fails with the injection in SRAM 7
# shows it.
# expect: SRAM 1 word 17 bit 20 changed from 0 before element 3 of background 6
# expect: ERROR at .* \(handover\): stored bit in SRAM 1 and injection in SRAM 7, element 3, background 6: MBIST_FAIL reads 00076311, expected 00016311
# expect: BENCH FAIL: 3 errors in handover
s/for (int j = 8; j >= 0; j--) begin/for (int j = 0; j <= 8; j++) begin/
