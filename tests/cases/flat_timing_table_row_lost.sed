# the row of u_tile3 in func at the slow corner lost
# expect: no row for func slow u_tile3
/^func  slow   u_tile3 /d
