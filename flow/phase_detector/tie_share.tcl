# SHARED TIE CELLS
# repair_tie_fanout leaves one tie cell for each tied pin: 4,427 sg13g2_tiehi and 752 sg13g2_tielo at the top
# (run top_lanes_route_3), 37,600 um2 and 5.7% of its standard-cell area, almost all of them on the reset pins of
# flops without a reset. Here the ties that stand in one square of tie_share_bin um share one cell, up to
# tie_share_loads pins a cell, so no tie net runs further than about two squares' sides.
set tie_share_bin 20.0
set tie_share_loads 8

proc share_ties {master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round($::tie_share_bin * $dbu)}]
  set bins [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr before
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    dict lappend bins $key $inst
  }
  set removed 0
  dict for {key insts} $bins {
    set keeper NULL
    set loads 0
    foreach inst $insts {
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set net [$output getNet]
      if {$net eq "NULL"} continue
      set pins {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
          lappend pins $iterm
        }
      }
      if {$keeper eq "NULL" || $loads + [llength $pins] > $::tie_share_loads} {
        set keeper $net
        set loads [llength $pins]
        continue
      }
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $keeper
      }
      incr loads [llength $pins]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  set after [expr {$before - $removed}]
  puts "tie_share: $master_name $before cells to $after"
  if {$before > 0 && $after == $before} {
    puts "error: tie_share merged no $master_name"
    exit 1
  }
}
