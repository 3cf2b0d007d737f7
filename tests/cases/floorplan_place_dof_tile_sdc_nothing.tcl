# An exception names a pin that the tile does not have.
# expect: place check: .*get_pins no_such_cell/CLK matches nothing
file mkdir build/ci/cases
set bad_sdc build/ci/cases/sdc_nothing.sdc
file copy -force $sdc $bad_sdc
set out [open $bad_sdc a]
puts $out {set_false_path -from [get_pins no_such_cell/CLK]}
close $out
set sdc $bad_sdc
