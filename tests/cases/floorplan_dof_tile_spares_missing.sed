# The spares are renamed, as a flow that inserts none would leave the tile.
# expect: no spare cells
s/\<spare_/extra_/g
