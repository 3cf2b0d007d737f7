# file: rtl/dof_mbist_apb.sv
# run: +test=apb
# A start leaves done as it was, so a poll right after a start that follows
# a passed run reads the old result beside busy.
# expect: ERROR at .* \(apb\): injection in SRAM 1, element 1, background 1: MBIST_STATUS reads 0000000b right after the start, expected 00000001
# expect: BENCH FAIL: [0-9]+ errors in apb
/if (start_write) begin/,/end else if (result_take) begin/{/done <= 1'b0;/d;}
