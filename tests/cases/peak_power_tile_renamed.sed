# The top's netlist names its fourth tile u_tile9.
# edit: WINDOW_TOP_NETLIST
# expect: window power: .* has no dof_tile instance u_tile3
s/^ dof_tile u_tile3 (/ dof_tile u_tile9 (/
