source flow/common/kit.tcl
set level $::env(LEVEL)
set folder $::env(FOLDER)
set failed {}

proc stop {message} {
  puts "handoff $::level failed: $message"
  exit 1
}

# LEF
# The kit's LEFs, the slice's hand-off LEF at the top, then the level's own
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach lef [concat [split [string trim $::env(MACRO_LEFS)]] [list $folder/$level.lef]] {
  if {[catch {read_lef $lef} message]} {
    stop "LEF not read: $lef: $message"
  }
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  stop "no macro $level in $folder/$level.lef"
}
set lef_pins {}
set supply_pins 0
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    lappend lef_supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
if {$supply_pins == 0} {
  lappend failed "LEF has no supply pins"
}

# Antenna values as written, counted in the file that the level above reads
set channel [open $folder/$level.lef]
set text [read $channel]
close $channel
set gates [regexp -all {ANTENNAGATEAREA} $text]
set diffusions [regexp -all {ANTENNADIFFAREA} $text]
puts [format "handoff %s: LEF %s, %d signal and %d supply pins, %.2f x %.2f um, gate area at %d pins, diffusion at %d" \
  $level [$master getName] [llength $lef_pins] $supply_pins [expr {[$master getWidth] / 1000.0}] \
  [expr {[$master getHeight] / 1000.0}] $gates $diffusions]
if {$gates == 0 || $diffusions == 0} {
  lappend failed "LEF pins carry no antenna values"
}

# LIBERTY
# Each corner's view beside the kit's libraries of that corner, with the level's ports against the LEF's pins
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $cell_libs($corner)
  foreach master_name $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master_name}_$sram_corner($corner).lib
  }
  foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS_[string toupper $corner])] ? $::env(MACRO_LIBS_[string toupper $corner]) : ""}]]] {
    read_liberty -corner $corner $lib
  }
  set lib $folder/${level}_$corner.lib
  if {[catch {read_liberty -corner $corner $lib} message]} {
    stop "Liberty not read: $lib: $message"
  }
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    stop "no cell $level in library ${level}_$corner"
  }
  set lib_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    if {![regexp {^(.*)\[(\d+)\]$} $name] && [llength [get_lib_pins -quiet ${level}_$corner/$level/$name\[*\]]]} continue
    lappend lib_pins $name
  }
  set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins || $pin in $lef_supplies ? [continue] : $pin}}]
  set arcs [regexp -all {timing_type} [read [set channel [open $lib]]]]
  close $channel
  puts [format "handoff %s: Liberty %s, %d ports, %d timing groups" $level ${level}_$corner [llength $lib_pins] $arcs]
  if {[llength $only_lef] || [llength $only_lib]} {
    lappend failed "$corner Liberty and LEF differ: LEF only [lrange $only_lef 0 4], Liberty only [lrange $only_lib 0 4]"
  }
}

foreach line $failed {
  puts "handoff $level failed: $line"
}
if {[llength $failed]} {
  exit 1
}
puts "handoff $level: LEF and Liberty read back"
