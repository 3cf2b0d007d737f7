# The bench expects a transition fault one address above its cell.
# file: tb/mbist_fault_tb.sv
# run: +fault=rise +fault_sram=5 +fault_address=70 +fault_bit=5
# expect: MBIST_FAIL.address is 70, expected 71
# expect: verdict: FAILED
s/RISE: return found_at(fault\.address,/RISE: return found_at(fault.address + 1,/
