# The tile is planned fuller than 58%.
# expect: core_utilization is 0.62, the floorplan is planned at 0.58
s/^set core_utilization .*/set core_utilization 0.62/
