# file: sylhet_dof.v
# part: manifest
# expect: sylhet_dof.v differs from its manifest entry
$a\
// edited after the hand-off
