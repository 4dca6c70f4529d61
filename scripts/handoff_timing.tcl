source flow/common/kit.tcl
set level $::env(LEVEL)
set folder $::env(FOLDER)
set corner $::env(CORNER)
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc stop {message} {
  puts "handoff $::level $::corner failed: $message"
  exit 1
}

proc unlinked_cells {} {
  set unlinked {}
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set instance [$iterator next]
    if {[get_lib_cells -quiet -of_objects $instance] in {"" NULL}} {
      lappend unlinked [get_full_name $instance]
    }
  }
  $iterator finish
  return $unlinked
}

# LIBRARIES
read_liberty $cell_libs($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]]] {
  read_liberty $lib
}

# NETLIST
# The synthesized netlist and the one with supply pins are only linked (MODE=link), the final netlist is timed
# in one session a mode and corner.
set netlist $folder/$::env(NETLIST)
set mode $::env(MODE)
if {[catch {read_verilog $netlist; link_design $level} message]} {
  stop "$netlist not linked: $message"
}
set unlinked [unlinked_cells]
if {[llength $unlinked]} {
  stop "$netlist: [llength $unlinked] cells without a model, first [lrange $unlinked 0 4]"
}
puts "handoff $level $corner: [file tail $netlist] linked, [llength [get_cells -hierarchical *]] cells"
if {$mode eq "link"} {
  exit 0
}

# PARASITICS
# Every driven net must be annotated. Drivers that reach no load (clock-tree dummy loads) carry none.
set spef $folder/${level}_$corner.spef
if {[catch {read_spef $spef} message]} {
  stop "SPEF not read: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} continue
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[$iterator next] ne $pin} {
      incr loads
    }
  }
  $iterator finish
  if {$loads} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop "[llength $missing] driven nets without parasitics in $spef, first [lrange $missing 0 4]"
}

# CONSTRAINTS
# The SPEF is read again after the SDC's loads.
set ::clock_tree_built 1
if {[catch {read_sdc $folder/$level.$mode.sdc} message]} {
  stop "$level.$mode.sdc not read: $message"
}
read_spef $spef
puts [format "handoff %s %s %s: setup WNS %.3f ns, hold WNS %.3f ns, %d clocks" $level $corner $mode \
  [sta::worst_slack -max] [sta::worst_slack -min] [llength [all_clocks]]]
