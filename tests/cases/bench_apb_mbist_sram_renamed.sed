# file: rtl/dof_line_store.sv
# run: +test=apb
# SRAM 2 is instantiated under another name. The design works as before,
# but the SRAM model takes its position from the name, so no model makes
# the change that the stored-bit case asks for, and the case must fail
# rather than pass unseen.
# expect: ERROR at .* \(apb\): stored bit in SRAM 2, element 1, background 0: no SRAM model changed bit 5 of word 100 in SRAM 2
# expect: ERROR at .* \(apb\): stored bit in SRAM 2, element 1, background 0: MBIST_STATUS reads 0000000a, expected 00040002
# expect: BENCH FAIL: 6 errors in apb
s/dof_sram u_sram2 (/dof_sram u_line2 (/
