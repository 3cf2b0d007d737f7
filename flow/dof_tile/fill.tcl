# dof_tile fill settings

# The top's TopMetal1 and TopMetal2 straps cross the tile, so the tile's
# fill on those layers keeps lanes free for them at every position. The top's
# TopMetal1 straps stand every 21.975 um, and the three tile columns lie 32
# such steps apart, so in every tile a strap's centre lies 10.99 um from the
# west edge plus a whole number of steps. A lane holds the strap's 2.2 um and
# 4.89 um on each side, which leaves 9.995 um for fill, within the 10 um
# that a fill piece may be wide. TopMetal2 straps stand every 37.8 um, with
# centres 5.0 um (south row, mirrored) and 6.34 um (north row) above the
# tile's lower edge plus whole steps, and are 10 um wide, so one lane of
# 17.74 um holds both rows' straps with 3.2 um on each side.
# Metal5 takes a sparser fill in one pass, since the tile's own Metal5 is
# mostly open and the rule's densest fill would pass the layer's 60% limit.
# Metal2 and Metal3 keep only the rule's 0.42 um from the wires, because the
# tile's signal wiring leaves them short of 35% with more.
set fill_options {
  --lane TopMetal1:x:10.99:21.975:11.98
  --lane TopMetal2:y:5.67:37.8:17.74
  --pattern Metal5:3.0:1.5:0.5:1
  --pattern Metal2:5.0:0.42:0.42
  --pattern Metal3:5.0:0.42:0.42
}

# The tile's fill keeps no clearance from its critical wires, because its
# Metal2 and Metal3 stand close to the 35% floor.

# The abstract leaves those two layers unobstructed, so that the top's
# straps pass over the tile. With the fill pieces as obstructions the top's
# grid generator cut every TopMetal2 strap at each tile (R23 to R29).
set abstract_open_layers {TopMetal1 TopMetal2}
