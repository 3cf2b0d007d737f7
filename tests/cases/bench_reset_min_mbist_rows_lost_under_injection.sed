# file: rtl/dof_mbist_channel.sv
# run: +test=reset_min +seed=5
# While row 5 holds the injected bit, the compare of the other rows is
# lost. Injections alone fail as before, so only a compare in which the
# injected row passes and another row fails shows it: two stored bits, one
# of them at the injected bit.
# expect: SRAM 0 word 66 bit 3 changed from 1 before element 2 of background 0
# expect: SRAM 0 word 66 bit 45 changed from 1 before element 2 of background 0
# expect: ERROR at .* \(reset_min\): stored bits 45 and 3 and injection in bit 45 of SRAM 0, element 2, background 0: MBIST_STATUS reads 0000000a, expected 00010002
# expect: BENCH FAIL: 6 errors in reset_min
s/assign fail_now = compare_e3 \&\& (other_fail || (injected \&\& injected_fail));/assign fail_now = compare_e3 \&\& ((other_fail \&\& !(injected \&\& index_row == 3'd5)) || (injected \&\& injected_fail));/
