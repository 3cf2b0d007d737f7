# The tree builder's own options from the blocks' clock settings: the skew
# bound, the slew aimed at on register clock pins and the tree balance
proc tree_builder_options {} {
  set options [list -max_skew $::cts_max_skew]
  if {[info exists ::cts_slew_aim]} {
    lappend options -max_slew $::cts_slew_aim
  }
  if {[info exists ::cts_tree_balance] && !$::cts_tree_balance} {
    lappend options -no_tree_balance
  }
  return $options
}
