# The DEF states no database units.
# edit: DEF
# expect: has no UNITS DISTANCE MICRONS
/^UNITS DISTANCE MICRONS/d
