# the row of one line SRAM lost
# expect: no row for instance u_line_store.u_sram4.u_macro
/^u_line_store\.u_sram4\.u_macro	/d
