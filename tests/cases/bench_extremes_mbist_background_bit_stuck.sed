# file: rtl/dof_mbist_pattern.sv
# run: +test=extremes +seed=7
# Bits 16 to 23 of background 5 are stuck at the solid word's value. The
# controller expects what it wrote, so only the read word shows it.
# expect: ERROR at .* \(extremes\): injection in SRAM 2, element 4, background 5: MBIST_READ_LOW reads 00ffffff, expected 0000ffff
# expect: BENCH FAIL: 1 errors in extremes
s/3'd5: row\[m\] = polarity ^ position\[1\];/3'd5: row[m] = polarity ^ (position[1] \&\& m != 2);/
