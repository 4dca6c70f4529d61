source flow/common/kit.tcl
set level $::env(LEVEL)
set folder $::env(FOLDER)
set corner $::env(CORNER)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "handoff"}]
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
# CONSTRAINTS=committed times the committed SDC as sign-off does, in OpenROAD with the LEFs read. Its helper leaves
# macros out of a clock's mean arrival only where the database names them, and in plain sta it would count the SRAM
# and slice clock pins as registers.
if {$constraints eq "committed"} {
  if {[info commands ::ord::get_db] eq ""} {
    stop "the committed SDC is timed in openroad"
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
    read_lef $lef
  }
}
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
# The hand-off SDC of the corner is read with nothing of ours or of sign-off's loaded, and must hold no command
# but the SDC's own. Object names keep the synthesis tool's $ inside braces, where Tcl substitutes nothing.
if {$constraints eq "committed"} {
  set sdc constraints/$level.$mode.sdc
  set ::clock_tree_built 1
  set label "committed SDC"
} else {
  set sdc $folder/$level.$mode.$corner.sdc
  set label "hand-off SDC"
  if {[catch {open $sdc} channel]} {
    stop "$sdc not found"
  }
  set text [read $channel]
  close $channel
  set found {}
  foreach word {at_mean_arrival mean_clock_arrival clock_tree_built TIMING_VIEWS ::} {
    if {[string first $word $text] >= 0} {
      lappend found $word
    }
  }
  set unbraced [regsub -all {\{[^\}]*\}} $text {}]
  if {[string first "\$" $unbraced] >= 0} {
    lappend found "\$"
  }
  foreach {match start command} [regexp -all -inline -line {(^|[\[;])\s*(source|proc|if|foreach|set|eval|expr)\M} $unbraced] {
    lappend found $command
  }
  if {[llength $found]} {
    stop "[file tail $sdc] holds [lsort -unique $found]"
  }
}

# The SPEF is read again after the SDC's loads.
if {[catch {read_sdc $sdc} message]} {
  stop "[file tail $sdc] not read: $message"
}
if {$constraints ne "committed" && [info commands at_mean_arrival] ne ""} {
  stop "a helper procedure was loaded with [file tail $sdc]"
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "reference $level $corner $mode: $clock from $pin"
  }
}
read_spef $spef

# SLACK
proc figures {side} {
  return [format "WNS %.4f ns, TNS %.4f ns, %d failing" [sta::worst_slack -$side] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}
puts "handoff $level $corner $mode, $label: setup [figures max]; hold [figures min]; [llength [all_clocks]] clocks"
