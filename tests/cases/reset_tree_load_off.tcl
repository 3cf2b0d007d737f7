# The first flop of a leaf cluster loses its reset, as if repair had left it off the tree.
# expect: reset tree: FAIL [0-9]+ loads on the tree, [0-9]+ planned
set names [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match reset_l1_0* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set leaf [[ord::get_db_block] findInst [lindex $names 0]]
set net [[$leaf findITerm X] getNet]
$net setDoNotTouch 0
[lindex [reset_load_iterms $net] 0] disconnect
