source flow/common/load.tcl
source flow/phase_detector/setup.tcl
source flow/eco1/common.tcl
package require json
set ::clock_tree_built 1
read_views
read_db $::env(IN)
read_sdc $::env(SDC)
foreach corner $corner_names {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
eco_figures "start"

set channel [open $::env(CONES)]
set cones [json::json2dict [read $channel]]
close $channel

# REFERENCES
# A cone input is an old register, gate or macro pin of the database, a port, a constant or a new net.
set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      puts "eco1: net $name exists already"
      exit 1
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

set registers [dict create]
proc resolve {reference location} {
  set kind [lindex [dict keys $reference] 0]
  set value [dict get $reference $kind]
  switch $kind {
    new {
      return [new_net $value]
    }
    register {
      return [new_net "eco1_q_[dict get $::registers $value]"]
    }
    port {
      set bterm [$::block findBTerm $value]
      if {$bterm eq "NULL"} {
        puts "eco1: no port $value"
        exit 1
      }
      return [$bterm getNet]
    }
    constant {
      return [nearest_tie $value $location]
    }
    drivers {
      return [nearest_copy $value $location]
    }
    driver {
      return [nearest_copy [list $value] $location]
    }
    old_driver {
      lassign $value name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        puts "eco1: no instance $name in the database"
        exit 1
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        puts "eco1: $name/$pin has no net"
        exit 1
      }
      return $net
    }
  }
  puts "eco1: reference $reference not understood"
  exit 1
}

# An old net is taken where it is nearest the new cell: from the proven copies and every net that buffers of the
# database's repairs drive from them, the one whose driver stands nearest, among those under the fanout limit of 8
# where there are any. Copies at the limit left 21 pins over it (run eco1_route_12).
proc nearest_copy {drivers location} {
  set best ""
  set best_distance 1e30
  foreach driver $drivers {
    set work [list [resolve [dict create old_driver $driver] $location]]
    set seen [dict create]
    while {[llength $work]} {
      set net [lindex $work 0]
      set work [lrange $work 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set source [$net getFirstOutput]
      if {$source ne "NULL" && ![[[$source getInst] getMaster] isBlock]} {
        lassign [[$source getInst] getLocation] x y
        set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
        # A copy at the fanout limit only serves when no other has room.
        if {[llength [$net getITerms]] > 8} {
          set distance [expr {$distance + 1e9}]
        }
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      } elseif {$best eq ""} {
        set best $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
          lappend work [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return $best
}

# A constant input joins the net of the nearest tie cell of its value with room under the fanout limit, so no tie
# cell is added.
proc nearest_tie {value location} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set best ""
  set best_distance 1e30
  foreach inst $::tie_cells($master) {
    if {[llength [[[$inst findITerm $pin] getNet] getITerms]] > 8} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return [[$best findITerm $pin] getNet]
}
set tie_cells(sg13g2_tiehi) {}
set tie_cells(sg13g2_tielo) {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tiehi sg13g2_tielo}} {
    lappend tie_cells($master) $inst
  }
}

# CELL PLACES
# Each new cell aims at the mean place of the old cells that it connects to, new neighbours taken at their
# aims, over a few rounds.
proc reference_place {reference} {
  set kind [lindex [dict keys $reference] 0]
  if {$kind ne "driver"} {
    return ""
  }
  # A net with many loads says little about where a cell belongs.
  set inst [$::block findInst [lindex [dict get $reference driver] 0]]
  if {$inst ne "NULL" && [llength [[[$inst findITerm [lindex [dict get $reference driver] 1]] getNet] getITerms]] > 9} {
    return ""
  }
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return ""
  }
  return [$inst getLocation]
}

set aims [dict create]
set neighbours [dict create]
set fixed_places [dict create]
set net_cells [dict create]
set links [dict create]
set register_loads [dict create]
dict for {name cell} [dict get $cones cells] {
  dict set neighbours $name {}
}
foreach register [dict get $cones added] {
  dict set neighbours [dict get $register name] {}
}
set driven_by [dict create]
dict for {name cell} [dict get $cones cells] {
  dict for {pin reference} [dict get $cell pins] {
    if {[dict exists $reference new]} {
      dict lappend net_cells [dict get $reference new] $name
    }
    if {[dict exists $reference register]} {
      dict lappend register_loads [dict get $reference register] $name
    }
    set place [reference_place $reference]
    if {$place ne ""} {
      dict lappend fixed_places $name $place
    }
  }
}
foreach connection [dict get $cones connections] {
  set instance [dict get $connection instance]
  set reference [dict get $connection ref]
  set inst [$block findInst $instance]
  if {$inst ne "NULL" && [dict exists $reference new]} {
    foreach name [dict get $net_cells [dict get $reference new]] {
      dict lappend fixed_places $name [$inst getLocation]
    }
  }
  if {$inst eq "NULL"} {
    set place [reference_place $reference]
    if {$place ne ""} {
      dict lappend fixed_places $instance $place
    }
    if {[dict exists $reference new]} {
      dict lappend links $instance {*}[dict get $net_cells [dict get $reference new]]
    }
  }
}
dict for {net names} $net_cells {
  foreach a $names {
    foreach b $names {
      if {$a ne $b} {
        dict lappend links $a $b
      }
    }
  }
}
dict for {register names} $register_loads {
  foreach name $names {
    dict lappend links $register $name
    dict lappend links $name $register
  }
}
foreach name [dict keys $neighbours] {
  if {[dict exists $fixed_places $name]} {
    set places [dict get $fixed_places $name]
  } else {
    set places {}
  }
  dict set aims $name [mean_place $places]
}
# A reused net's copy depends on where the cell goes, so after the first rounds each cell also aims at the driver
# of the copy nearest its aim, and the rounds run again. Left out, a gate stood 710 um from the copy that it took
# and the router could not finish that net (run eco1_route_7).
set copy_places [dict create]
for {set round 0} {$round < 40} {incr round} {
  if {$round == 20} {
    dict for {name cell} [dict get $cones cells] {
      dict for {pin reference} [dict get $cell pins] {
        set kind [lindex [dict keys $reference] 0]
        if {$kind ni {driver drivers} || [dict get $aims $name] eq ""} continue
        set source [[resolve $reference [dict get $aims $name]] getFirstOutput]
        if {$source ne "NULL" && ![[[$source getInst] getMaster] isBlock]} {
          dict lappend copy_places $name [[$source getInst] getLocation]
        }
      }
    }
  }
  foreach name [dict keys $neighbours] {
    set places {}
    if {[dict exists $fixed_places $name]} {
      set places [dict get $fixed_places $name]
    }
    if {[dict exists $copy_places $name]} {
      set places [concat $places [dict get $copy_places $name]]
    }
    if {[dict exists $links $name]} {
      foreach other [dict get $links $name] {
        if {[dict get $aims $other] ne ""} {
          lappend places [dict get $aims $other]
        }
      }
    }
    if {[llength $places]} {
      dict set aims $name [mean_place $places]
    }
  }
}
dict for {name aim} $aims {
  if {$aim eq ""} {
    puts "eco1: no place found for $name"
    exit 1
  }
}

# NET SNAPSHOT
# Each net's pins before the edits, so that every net whose pins change is routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# OLD CONE ROOTS
# Every register input that the ECO reconnects gives up its net, and the gates left without a load go.
set snapshot [instance_snapshot]
set released {}
foreach connection [dict get $cones connections] {
  set inst [$block findInst [dict get $connection instance]]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm [dict get $connection pin]]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend released $net
    $iterm disconnect
  }
}

# NEW REGISTERS
# Each new flop is the scan twin of the netlist's flop, as the base flow's scan swap makes it.
set index 0
foreach register [dict get $cones added] {
  set name [dict get $register name]
  regexp {^sg13g2_(dfrbpq?_[12])$} [dict get $register master] -> kind
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_s$kind] $name]
  dict set registers $name $index
  [$inst findITerm Q] connect [new_net "eco1_q_$index"]
  lassign [dict get $aims $name] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr index
}

# NEW GATES
dict for {name cell} [dict get $cones cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] $name]
  if {$inst eq "NULL"} {
    puts "eco1: cannot create $name"
    exit 1
  }
  lassign [dict get $aims $name] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [resolve $reference [dict get $aims $name]]
  }
}

# ROOT CONNECTIONS
foreach connection [dict get $cones connections] {
  set name [dict get $connection instance]
  set inst [$block findInst $name]
  set place [expr {[dict exists $aims $name] ? [dict get $aims $name] : [$inst getLocation]}]
  [$inst findITerm [dict get $connection pin]] connect [resolve [dict get $connection ref] $place]
}
puts "eco1: [llength [dict get $cones added]] registers and [dict size [dict get $cones cells]] gates added,\
  [llength $released] register inputs reconnected"

# DEAD GATES
# A gate, buffer or hold cell whose output drives nothing but antenna diodes goes, with those diodes, and so on
# towards the inputs.
set removed [dict create]
set work $released
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[$net getBTerms] ne ""} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      dict set removed [$inst getName] [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
    }
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
      lappend work $input
    }
  }
  dict set removed [$driver getName] [[$driver getMaster] getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [dict size $removed] cells left without a load removed"
dict for {name master} $removed {
  puts "eco1: removed $name $master"
}

# CLOCK LEAVES
# Each new flop takes the clock that the netlist gives it from the leaf net of that clock's tree whose buffer stands
# nearest its aim, under buffers and inverters alone, never a leaf of a loop-port register, and only a leaf with
# room under the fanout limit of 8. The flop then aims halfway to that buffer, since one placed 68 um from its aim
# had 204 ps of clock slew at the typical corner against 150 (run eco1_route_10).
set clock_nets {}
foreach register [dict get $cones added] {
  set name [dict get $register name]
  set inst [$block findInst $name]
  lassign [dict get $register clock] driver pin
  set root [[[$block findInst $driver] findITerm $pin] getNet]
  set leaf [nearest_leaf $root [$inst getLocation]]
  if {$leaf eq ""} {
    puts "eco1: no leaf of [$root getName] with room for $name"
    exit 1
  }
  [$inst findITerm CLK] connect $leaf
  lassign [$inst getLocation] x y
  lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
  dict set aims $name [list [expr {($x + $leaf_x) / 2.0}] [expr {($y + $leaf_y) / 2.0}]]
  $inst setLocation [expr {round(($x + $leaf_x) / 2.0)}] [expr {round(($y + $leaf_y) / 2.0)}]
  lappend clock_nets [$leaf getName]
  puts "eco1: $name clocked from leaf [$leaf getName] ([expr {[llength [$leaf getITerms]] - 1}] sinks)"
}
set clock_nets [lsort -unique $clock_nets]

# WINDOWS
# Filler goes only where a new cell lands: each new cell takes the nearest run of filler cells as wide as itself,
# and the legalizer then checks the new cells with every other cell locked.
set window_fill [place_in_filler [dict keys $aims]]
puts "eco1: [llength $window_fill] filler cells removed in windows"
set moved [legalize_new_cells $snapshot]
eco_figures "legalized"

# ISOLATION BUFFERS
# An old net that gains a load more than 80 um from its own pins, or more loads than the fanout limit of 8, gets a
# buffer beside its nearest pin, which drives the new loads, so that the old paths see one buffer input instead of
# the new wire. Without them lane 3's station read paths lost up to 0.57 ns of setup and 21 pins drove more than 8
# loads (run eco1_route_10).
set isolation_reach [expr {80 * $dbu}]
set isolation_count 0
set isolation_cells {}
set new_names [dict keys $aims]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [$net getSigType] ne "SIGNAL" || [$net getBTerms] ne ""} continue
  set new_loads {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in $new_names && [$iterm isInputSignal]} {
      lappend new_loads $iterm
    } elseif {![[$inst getMaster] isBlock]} {
      lappend old_pins $inst
    }
  }
  if {[llength $new_loads] == 0 || [llength $old_pins] == 0} continue
  set source [$net getFirstOutput]
  if {$source eq "NULL" || [[[$source getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} continue
  lassign [mean_place [lmap iterm $new_loads {[$iterm getInst] getLocation}]] load_x load_y
  set nearest ""
  set nearest_distance 1e30
  foreach inst $old_pins {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $inst
    }
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$nearest_distance <= $isolation_reach && $loads <= 8} continue
  if {$loads - [llength $new_loads] >= 8} {
    puts "eco1: [$net getName] has no room for an isolation buffer"
    continue
  }
  incr isolation_count
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco1_isolation_$isolation_count]
  set branch [odb::dbNet_create $block eco1_isolation_net_$isolation_count]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  lappend isolation_cells [$buffer getName]
}
set window_fill [concat $window_fill [place_in_filler $isolation_cells]]
foreach name $isolation_cells {
  dict set aims $name [[$block findInst $name] getLocation]
}
puts "eco1: $isolation_count isolation buffers"
set moved [legalize_new_cells $snapshot]
eco_figures "isolated"

# SCAN
# Each new flop goes into its lane's chain just ahead of the nearest flop of the same tree, taking that flop's
# scan input and feeding it in turn. Its scan enable comes from the nearest net of the scan_en tree with room
# under the fanout limit.
proc scan_enable_net {location} {
  set work [list [[$::block findBTerm scan_en] getNet]]
  set best ""
  set best_distance 1e30
  set seen [dict create]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [llength [$net getITerms]] <= 8} {
      lassign [[$source getInst] getLocation] x y
      set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        lappend work [[$inst findITerm X] getNet]
      }
    }
  }
  if {$best eq ""} {
    puts "eco1: no scan_en net with room"
    exit 1
  }
  return $best
}
foreach register [dict get $cones added] {
  set name [dict get $register name]
  set inst [$block findInst $name]
  set next [nearest_chain_flop $inst]
  set scan_in [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [scan_enable_net [$inst getLocation]]
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts "eco1: $name stitched ahead of [$next getName]"
}
eco_figures "netlist patched"

# RECORDS
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
dict for {name pins} $pins_before {
  if {[$block findNet $name] eq "NULL"} {
    puts "eco1: net $name removed"
  }
}
puts "eco1: [llength $touched] nets with new pins"
set file [open $out/eco1_touched_nets.txt w]
puts $file [join $touched \n]
close $file
set file [open $out/eco1_new_cells.txt w]
puts $file [join [dict keys $aims] \n]
close $file
set file [open $out/eco_clock_nets.txt w]
puts $file [join $clock_nets \n]
close $file
set file [open $out/eco1_patch.txt w]
dict for {name master} $removed {
  puts $file "removed $name $master"
}
foreach name $window_fill {
  puts $file "window_fill $name"
}
close $file

write_db $out/eco1_patch.odb
