# ANTENNA DATA AT THE PINS OF AN ABSTRACT
# OpenROAD's write_abstract_lef gives a level's pins no antenna values, so the level above would see neither the
# gates behind an input nor the driver behind an output. Each pin gets them here from the level's own netlist and
# wires, with the gate and diffusion areas of the masters taken from their LEF files.

# Largest gate and diffusion area of every master pin in the LEF files
proc lef_antenna_areas {files} {
  set areas [dict create]
  foreach file $files {
    set channel [open $file]
    set master ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
        set pin ""
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
        continue
      }
      if {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        set key [list $master $pin $kind]
        if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
          dict set areas $key $value
        }
      }
    }
    close $channel
  }
  return $areas
}

# Routed metal area of a net by layer, in um2
proc net_metal_areas {net dbu} {
  set areas [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $areas
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set layer [[$shape cget -layer] getName]
      if {![dict exists $areas $layer]} {
        dict set areas $layer 0.0
      }
      dict set areas $layer [expr {[dict get $areas $layer] + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    }
  }
  return $areas
}

# Adds the antenna statements to every signal pin of the written LEF and prints how many pins got which. An
# output without a driver behind it stops the session. An input that reaches no gate (an unread port) is listed.
proc add_pin_antenna_data {lef master_lefs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas [lef_antenna_areas $master_lefs]
  set routing_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }

  set statements [dict create]
  set counts [dict create gate 0 diffusion 0 both 0]
  set bare {}
  set undriven {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pin_layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_layer [[$box getTechLayer] getName]
      }
    }

    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [list [$master getName] [[$iterm getMTerm] getName]]
      if {[dict exists $areas [list {*}$key GATE]]} {
        set gate [expr {$gate + [dict get $areas [list {*}$key GATE]]}]
      }
      if {[dict exists $areas [list {*}$key DIFF]]} {
        set diffusion [expr {$diffusion + [dict get $areas [list {*}$key DIFF]]}]
      }
    }
    if {[$bterm getIoType] eq "OUTPUT" && $diffusion == 0} {
      lappend undriven $name
    }
    if {$gate == 0 && $diffusion == 0} {
      lappend bare $name
      continue
    }
    if {$gate > 0 && $diffusion > 0} {
      dict incr counts both
    } elseif {$gate > 0} {
      dict incr counts gate
    } else {
      dict incr counts diffusion
    }

    # Metal up to the pin's layer counts into the cumulative ratio that the level above adds to.
    set metal [net_metal_areas $net $dbu]
    set lines {}
    set below 0.0
    set counting 1
    foreach layer $routing_layers {
      if {[dict exists $metal $layer]} {
        lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [dict get $metal $layer] $layer]
        if {$counting} {
          set below [expr {$below + [dict get $metal $layer]}]
        }
      }
      if {$layer eq $pin_layer} {
        set counting 0
      }
    }
    if {$diffusion > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $pin_layer]
    }
    if {$gate > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;"
      lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
      if {$below > 0} {
        lappend lines [format "      ANTENNAMAXAREACAR %.4f LAYER %s ;" [expr {$below / $gate}] $pin_layer]
      }
    }
    dict set statements $name [join $lines \n]
  }
  if {[llength $undriven]} {
    puts "error: [llength $undriven] outputs without a driver's diffusion behind them, first [lrange $undriven 0 4]"
    exit 1
  }
  if {[llength $bare]} {
    puts "antenna data: no gate behind [llength $bare] inputs: $bare"
  }

  # Statements go after each pin's USE line, where LEF expects them.
  set channel [open $lef]
  set text [split [read $channel] \n]
  close $channel
  set written {}
  set pin ""
  set added 0
  foreach line $text {
    lappend written $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*USE\s+SIGNAL} $line] && [dict exists $statements $pin]} {
      lappend written [dict get $statements $pin]
      incr added
      set pin ""
    }
  }
  if {$added != [dict size $statements]} {
    puts "error: antenna data for [dict size $statements] pins, but only $added pins found in $lef"
    exit 1
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $written \n]
  close $channel
  puts [format "antenna data: %d pins with gate area, %d with diffusion area, %d with both" \
    [dict get $counts gate] [dict get $counts diffusion] [dict get $counts both]]
}
