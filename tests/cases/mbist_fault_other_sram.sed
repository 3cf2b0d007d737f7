# The fault goes into the SRAM below the one the bench expects.
# file: tb/dof_sram_fault_model.sv
# run: +fault=rise +fault_sram=3 +fault_address=70 +fault_bit=5
# expect: MBIST_STATUS.fail is 000000100, expected 000001000
# expect: MBIST_FAIL.sram is 2, expected 3
# expect: verdict: FAILED
s/\.u_sram%0d\.", fault\.sram)/.u_sram%0d.", fault.sram - 1)/
