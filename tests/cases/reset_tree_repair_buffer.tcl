# A plain buffer in front of u_tile3/rst_n, as a later repair would put it.
# expect: reset tree: FAIL buffer repair_case at depth [0-9]+ is not one of the tree's
set block [ord::get_db_block]
set pin [[$block findInst u_tile3] findITerm rst_n]
set net [$pin getNet]
$net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] repair_case]
set buffered [odb::dbNet_create $block repair_case_net]
$pin disconnect
$pin connect $buffered
[$buffer findITerm X] connect $buffered
[$buffer findITerm A] connect $net
