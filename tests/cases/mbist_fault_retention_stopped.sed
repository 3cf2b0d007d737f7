# The retention run stops at the first access to its word, so it gives no result.
# file: tb/dof_sram_fault_model.sv
# run: +fault=retention +fault_sram=1 +fault_address=37 +fault_bit=7 +fault_clocks=2000
# expect: retention model stopped
# expect: verdict: no result
s/^\( *\)idle_clocks = 0;$/\1$fatal(1, "retention model stopped");/
