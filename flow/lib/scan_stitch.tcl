# Scan stitch by location, after a first global placement
#
# The flops of each clock are cut into as many strips, west to east, as the
# clock has chains. A chain runs north through the west half of its strip and
# back south through the east half, row band by row band, so that both of its
# ends lie near the south edge, where the scan pins are.

set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set band_height [expr {2 * [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]}]
if {![info exists scan_chain_last_avoid]} { set scan_chain_last_avoid {} }

set scan_masters {}
foreach {plain twin} $scan_twins {
  lappend scan_masters $twin
}

# A port's net, made if the port has none
proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Cells left without loads by a moved port, such as the tie cells that held
# the RTL's scan outputs low
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dangling $input
  }
}

# serpentine over row bands, north or south
proc band_order {flops direction} {
  global band_height
  set bands {}
  foreach flop $flops {
    lassign $flop x y
    dict lappend bands [expr {int($y / $band_height)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

set chains_of {}
foreach chain $scan_chains {
  dict lappend chains_of [lindex $chain 2] $chain
}

dict for {clock chains} $chains_of {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [$top findInst [get_full_name $cell]]
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set count [llength $chains]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  if {$length > $scan_chain_limit} {
    error "scan stitch: [llength $flops] flops of $clock need more than $count chains"
  }

  set flops [lsort -integer -index 0 $flops]
  foreach chain $chains {
    lassign $chain in_port out_port
    set strip [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [band_order [lrange $strip 0 [expr {$half - 1}]] north] \
      [band_order [lrange $strip $half end] south]]

    # No chain ends on a synchronizer's first stage.
    set last [lindex $order end 2]
    foreach pattern $scan_chain_last_avoid {
      if {[string match $pattern [$last getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        break
      }
    }

    set previous [port_net $in_port]
    foreach flop $order {
      set inst [lindex $flop 2]
      set data [$inst findITerm $scan_data_pin]
      $data disconnect
      $data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    set out_term [$top findBTerm $out_port]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL"} {
      remove_dangling $old_net
    }
    puts "scan stitch: $in_port to $out_port, [llength $order] flops of $clock"
  }
}
