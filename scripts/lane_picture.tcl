# Writes the outline, macros and cells of a database as CSV for scripts/lane_picture.py
set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# Registers and the loop port's cells keep their unit's name, so they are coloured by it. ABC's logic cells carry
# no name of their unit and stay grey.
proc unit_of {name} {
  if {[regexp {^\\?u_lane(\d)\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^\\?(u_centre|u_ahb_slave|u_register_bridge)\.} $name]} {
    return centre
  }
  if {[regexp {^\\?u_loop_port\.|^loop_pad_|^loop_split_} $name]} {
    return loop_port
  }
  return other
}

set channel [open $::env(OUT) w]
puts $channel "kind,name,x0,y0,x1,y1"
set die [$block getDieArea]
puts $channel [format "die,die,%.2f,%.2f,%.2f,%.2f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "phase_slice" ? "slice" : "sram"}]
  } else {
    set kind [unit_of [$inst getName]]
  }
  puts $channel [format "%s,%s,%.2f,%.2f,%.2f,%.2f" $kind [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel
