# sylhet_dof fill settings

# The tiles carry their own fill on every layer. The SRAMs' own layout
# fills their outline up to Metal4, and the top's Metal5 straps and
# TopMetal fill pass over them.
set fill_options {
  --keep-out dof_tile:all
  --keep-out RM_IHPSG13_1P_256x48_c2_bm_bist:Activ,GatPoly,Metal1,Metal2,Metal3,Metal4
}
