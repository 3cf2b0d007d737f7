# The top's netlist names its fourth tile u_tile9.
# expect: flat timing: .* has no dof_tile instance u_tile3
s/^\( *dof_tile\) u_tile3 (/\1 u_tile9 (/
