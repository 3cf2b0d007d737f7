# sylhet_dof fill settings

# The tiles carry their own fill on every layer. The SRAMs' own layout
# fills their outline up to Metal4, and the top's Metal5 straps and
# TopMetal fill pass over them.
set fill_options {
  --keep-out dof_tile:all
  --keep-out RM_IHPSG13_1P_256x48_c2_bm_bist:Activ,GatPoly,Metal1,Metal2,Metal3,Metal4
}

# Fill keeps clear of the wires of every path under fill_clear_slack at
# slow, their signal nets and the clock branches to their registers, timed
# before the fill on the route stage's extraction. The clearance gives
# the space beside a wire and the space from its outline on the layers above
# and below, then the closer pair that a window short of density falls back
# to (Metal fill and density in the floorplan document).
set fill_clear_slack 0.5
set fill_clear_file $build_dir/critical_wires.txt
lappend fill_options --clear-wires $fill_clear_file --clearance all:2.0:1.0:1.0:0.5
