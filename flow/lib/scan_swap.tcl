# Scan swap: every plain flop becomes its scan twin, under the same name
#
# The twin has two pins more, so the cell is made anew rather than swapped.
# Its scan enable goes to the scan enable port, and its scan data input loops
# back to its own output until the chains are stitched after placement.

set db [ord::get_db]
set top [ord::get_db_block]
array set twin_of $scan_twins

set enable_term [$top findBTerm $scan_enable_port]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $top $scan_enable_port]
  $enable_term connect $enable_net
}

set flops {}
foreach inst [$top getInsts] {
  if {[info exists twin_of([[$inst getMaster] getName])]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set twin [$db findMaster $twin_of([[$inst getMaster] getName])]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $top $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm $scan_enable_pin] connect $enable_net
  set q_net [[$scan_flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $top ${name}_q]
    [$scan_flop findITerm Q] connect $q_net
  }
  [$scan_flop findITerm $scan_data_pin] connect $q_net
}

puts "scan swap: [llength $flops] flops"
