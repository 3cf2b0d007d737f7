# u_tile1 is moved 30 um west, into u_tile0.
# expect: place check: illegal placement
set tile [[ord::get_db_block] findInst u_tile1]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x - 30 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
$tile setPlacementStatus FIRM
