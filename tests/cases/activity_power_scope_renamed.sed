# The design's scope in the VCD is renamed, so no pin of the netlist is found.
# expect: activity power: [0-9]+ of [0-9]+ pins \(100\.0%\) have no activity
# expect: more than 1\.0%
s/^\$scope module dut \$end$/$scope module dut_copy $end/
