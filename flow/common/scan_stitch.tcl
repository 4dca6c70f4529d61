# SCAN STITCH
# Chains hold the flops of one clock tree, ordered by placement in bands across the core.
# scan_chains in the block's setup maps each clock port to its scan_in and scan_out bits.
source flow/common/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {int(20 * $dbu)}]

# FLOPS BY CLOCK
array unset domain_flops
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend domain_flops($root) $inst
}
foreach root [array names domain_flops] {
  if {![dict exists $scan_chains $root]} {
    error "scan stitch: [llength $domain_flops($root)] flops on '$root', which has no chain"
  }
}

proc flop_x {inst} { return [lindex [$inst getLocation] 0] }
proc flop_y {inst} { return [lindex [$inst getLocation] 1] }

proc connect_port_net {block port_name iterm} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  $iterm connect $net
}

proc drive_output_port {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    # Tie cell that drove the unstitched output
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

set report {}
dict for {root bits} $scan_chains {
  if {![info exists domain_flops($root)]} {
    error "scan stitch: no flops on $root"
  }
  set flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $domain_flops($root)]
  set chain_count [llength $bits]
  set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bit [lindex $bits $chain]
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # SERPENTINE ORDER
    # Rows of 20 um from south to north, east and west in turn, so that the chain ends at the north edge.
    set rows {}
    foreach inst $band {
      dict lappend rows [expr {[flop_y $inst] / $row_step}] $inst
    }
    set order {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $rows $row]]
      if {!$east} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}$sorted
      set east [expr {!$east}]
    }

    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *stage1* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan stitch: chain $bit holds only first stages"
    }
    if {$index != $last} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $moved
    }

    # CONNECT
    connect_port_net $block scan_in\[$bit\] [[lindex $order 0] findITerm SCD]
    for {set index 1} {$index < [llength $order]} {incr index} {
      set previous [[lindex $order [expr {$index - 1}]] findITerm Q]
      set net [$previous getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_net_${bit}_$index]
        $previous connect $net
      }
      [[lindex $order $index] findITerm SCD] connect $net
    }
    set tail [[lindex $order end] findITerm Q]
    set net [$tail getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_net_${bit}_end]
      $tail connect $net
    }
    drive_output_port $block scan_out\[$bit\] $net
    lappend report "chain $bit $root [llength $order] flops, last [[lindex $order end] getName]"
  }
}
puts [join $report \n]
