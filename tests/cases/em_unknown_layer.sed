# A segment on a layer that the limits do not name.
# file: ir/VSS.current.csv
# expect: layer Metal9 is none that the limits name
# expect: em: em_grid FAIL, the check could not run
s/^Metal4,30.0000,0.0000,Metal4,30.0000,25.0000,/Metal9,30.0000,0.0000,Metal9,30.0000,25.0000,/
