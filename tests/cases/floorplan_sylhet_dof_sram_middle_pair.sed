# u_sram5 faces channel 3 again, as before the middle channel took a pair,
# so its pins run into u_sram6's back.
# expect: u_line_store\.u_sram5\.u_macro is FS, expected N
# expect: u_line_store\.u_sram5\.u_macro: pin channel 0\.00 um to u_line_store\.u_sram6\.u_macro, less than 80
s/^\(    - u_line_store\.u_sram5\.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
