# The model keeps its fault under +fault_off.
# file: tb/dof_sram_fault_model.sv
# run: +fault=stuck1 +fault_sram=4 +fault_bit=47 +fault_off
# expect: a fault was placed in mbist_fault_tb.dut.u_line_store.u_sram4.u_macro
# expect: MBIST_STATUS.pass is 0, expected 1
# expect: MBIST_STATUS.fail is 000010000, expected 000000000
# expect: verdict: FAILED
s/ && !\$test\$plusargs("fault_off")//
