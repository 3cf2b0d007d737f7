# file: rtl/dof_mbist.sv
# run: +test=apb
# The injection range leaves out its last address, so an injection at one
# address acts nowhere and the run passes.
# expect: ERROR at .* \(apb\): injection in SRAM 0, element 5, address 0: MBIST_STATUS reads 0000000a, expected 00010002
# expect: ERROR at .* \(apb\): injection in SRAM 0, element 5, address 0: s_axis_tready low for 2568 clocks in a run of 1 backgrounds, expected 2664
# expect: BENCH FAIL: [0-9]+ errors in apb
s/(operation_address <= config_inject_last)/(operation_address < config_inject_last)/
