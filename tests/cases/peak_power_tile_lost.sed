# The dump of u_tile3 goes under another name, so one tile's pins have no activity.
# edit: WINDOW_VCD
# expect: window power: [0-9]+ of [0-9]+ pins \(1[0-9]\.[0-9]%\) have no activity
# expect: such as u_tile3/
s/^\$scope module u_tile3 \$end$/$scope module u_tile3_copy $end/
