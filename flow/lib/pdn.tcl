# Power grid: rails on the rows, straps on the layers of pdn_straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins $pdn_pin_layers

add_pdn_stripe -grid core_grid -layer $pdn_rail_layer -width $pdn_rail_width -followpins

set below $pdn_rail_layer
foreach strap $pdn_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset $offset
  set options [expr {$below eq $pdn_rail_layer && [info exists pdn_rail_via_options] ? $pdn_rail_via_options : {}}]
  add_pdn_connect -grid core_grid -layers [list $below $layer] {*}$options
  set below $layer
}

# macro grids and the like of a block
if {[info exists pdn_extra_script]} {
  source $pdn_extra_script
}

pdngen
