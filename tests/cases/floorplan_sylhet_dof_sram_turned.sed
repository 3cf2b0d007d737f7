# u_sram1 is flipped, so its pins face u_sram2's back instead of u_sram0.
# expect: u_line_store\.u_sram1\.u_macro is FS, expected N
# expect: u_line_store\.u_sram1\.u_macro: pin channel
s/^\(    - u_line_store\.u_sram1\.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
