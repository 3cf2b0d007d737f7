# The design's scope in the window's VCD is renamed, so no pin of the netlist is found.
# edit: WINDOW_VCD
# expect: window power: [0-9]+ of [0-9]+ pins \(100\.0%\) have no activity
s/^\$scope module dut \$end$/$scope module dut_copy $end/
