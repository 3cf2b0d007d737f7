# sylhet_dof power grid: SRAM and tile grids under the core grid of the flow

# The flops were made anew by the scan swap after the floorplan, so they
# rejoin their placement regions here, ahead of the grid.
attach_region_members

# SRAM supplies: the array's own supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# The macro grids' halos stop short of the cut rows, so that the rails at the
# row edges beside a macro still get their vias up.
set grid_halo [expr {$macro_halo - $pdn_rail_width}]
set grid_halo [list $grid_halo $grid_halo $grid_halo $grid_halo]

# SRAMs: Metal5 across their upright Metal4 pins
define_pdn_grid -name sram -macro -cells $macro_cells -voltage_domains CORE \
  -halo $grid_halo
lassign $pdn_sram_straps layer width pitch offset
add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# tiles: the core's TopMetal1 straps cross their Metal5 pins
define_pdn_grid -name tile -macro -cells $block_views -voltage_domains CORE \
  -halo $grid_halo
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
