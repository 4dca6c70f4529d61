source flow/common/load.tcl
source flow/phase_detector/setup.tcl
set ::clock_tree_built 1
load_stage $::env(IN)
source flow/common/report.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [$inst getName]
  }
  if {[string match slice_antenna_* [$inst getName]]} {
    puts "slice antennas: the database has them already ([$inst getName])"
    exit 1
  }
}
if {![llength $slices]} {
  puts "slice antennas: no $slice_master instance in the database"
  exit 1
}
set slices [lsort -dictionary $slices]

# DIODES
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]
set diodes {}

# First spot for a diode, just outside the instance on the side nearest the pin, or east of a standard cell in its row
proc beside {inst pin} {
  global diode_width diode_height
  set outline [$inst getBBox]
  if {[[$inst getMaster] isCore]} {
    return [list [$outline xMax] [$outline yMin]]
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax] - $diode_width) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - $diode_height) / 2}]
  set sides [list \
    [expr {[$outline yMax] - [$box yMax]}] [list $x [$outline yMax]] \
    [expr {[$box yMin] - [$outline yMin]}] [list $x [expr {[$outline yMin] - $diode_height}]] \
    [expr {[$outline xMax] - [$box xMax]}] [list [$outline xMax] $y] \
    [expr {[$box xMin] - [$outline xMin]}] [list [expr {[$outline xMin] - $diode_width}] $y]]
  return [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
}

proc add_diode {kind pin} {
  global block diode diodes count
  set inst [odb::dbInst_create $block $diode slice_antenna_${kind}_[incr count($kind)]]
  lassign [beside [$pin getInst] $pin] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$pin getNet]
  lappend diodes [list $inst $kind $x $y]
}

set count(input) 0
set count(gate) 0

# Clock pins take one too, since clk_adc runs about 200 um from its mux to the slice.
foreach name $slices {
  foreach pin [[$block findInst $name] getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      add_diode input $pin
    }
  }
}
if {!$count(input)} {
  puts "slice antennas: no slice input pin has a net"
  exit 1
}

foreach name $slices {
  foreach pin [[$block findInst $name] getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach sink [[$pin getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink isInputSignal] && [$master getName] ne $slice_master && [$master getType] ne "CORE_ANTENNACELL"} {
        add_diode gate $sink
      }
    }
  }
}

# PLACEMENT
# The placed cells are held FIRM while the diodes are legalized, so hold repair and the clock tree stay as they
# were. Left PLACED, cells moved up to 28 um and the diodes came no closer to their pins.
set held {}
set locations [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match slice_antenna_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
    dict set locations [$inst getName] [$inst getLocation]
  }
}

global_connect
detailed_placement
check_placement -verbose

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# REPORT
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst $held {
  lassign [dict get $locations [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
set distance [dict create input 0 gate 0]
foreach entry $diodes {
  lassign $entry inst kind x y
  lassign [$inst getLocation] new_x new_y
  dict set distance $kind [expr {max([dict get $distance $kind], abs($new_x - $x) + abs($new_y - $y))}]
}
puts [format "slice_antenna_: %d beside slice inputs, %d beside gates that the slices drive, on %d slices" \
  $count(input) $count(gate) [llength $slices]]
puts [format "slice_antenna_: legalized at most %.2f um (inputs) and %.2f um (gates) from the first spot, placed cells moved at most %.2f um" \
  [expr {[dict get $distance input] / double($dbu)}] [expr {[dict get $distance gate] / double($dbu)}] \
  [expr {$moved / double($dbu)}]]

estimate_parasitics -placement
stage_report slice_antennas

write_db $out/slice_antennas.odb
