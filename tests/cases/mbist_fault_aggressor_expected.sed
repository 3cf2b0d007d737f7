# The bench expects the aggressor of an inversion coupling to be reported.
# file: tb/mbist_fault_tb.sv
# run: +fault=invert +fault_sram=6 +fault_address=71 +fault_victim=70 +fault_bit=9 +fault_rise=1
# expect: MBIST_FAIL.address is 70, expected 71
# expect: verdict: FAILED
s/INVERT: return found_at(fault\.victim,/INVERT: return found_at(fault.address,/
