# u_tile1 is mirrored about y, so its pins no longer line up with the band.
# expect: u_tile1 is FN, expected N
s/^\(    - u_tile1 dof_tile + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/
