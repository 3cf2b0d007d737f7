# tap_valid is drawn on Metal5, above the tile's signal layers.
# expect: pin tap_valid: on Metal5, above Metal4
/^    - tap_valid + NET tap_valid /,/;$/ s/+ LAYER Metal2 /+ LAYER Metal5 /
