# A layout without spares.
# expect: no spare cells
s/\<spare_/extra_/g
