# In capture, the APB side's result copy loses its clock as the self-test's
# configuration copy does; only the latter is excepted.
# expect: place check: mode capture: unclocked register/latch pins: u_apb.u_mbist_apb.copy_
file mkdir build/ci/cases
set mode capture
set bad_sdc build/ci/cases/capture_unclocked.sdc
file copy -force $sdc_capture $bad_sdc
set out [open $bad_sdc a]
puts $out {set_case_analysis 0 [get_pins u_apb.u_mbist_apb.u_result_gate.u_gate/GATE]}
close $out
set sdc $bad_sdc
