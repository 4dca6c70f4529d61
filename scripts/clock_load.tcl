set ::clock_tree_built 1
source flow/common/load.tcl

# PARASITICS
# Without SPEF the database is timed on placement estimates, as after the clock tree stage. With SPEF the session
# holds its one corner, and the extraction is read on both sides of the SDC as in flat timing, so that
# at_mean_arrival and the shift SDC's clk_adc offset are measured on the extracted tree and the SDC's port loads
# hold. With several corners loaded the clock latencies of the corners mix.
set spef [env_or_empty SPEF]
if {$spef eq ""} {
  load_stage $::env(IN)
  estimate_parasitics -placement
} else {
  foreach path [list $::env(IN) $spef] {
    if {![file readable $path]} {
      puts "clock report failed: cannot read $path"
      exit 1
    }
  }
  if {[llength $corner_names] != 1} {
    puts "clock report failed: SPEF $spef given with the corners $corner_names loaded"
    exit 1
  }
  read_views
  read_db $::env(IN)
  read_spef $spef
  read_sdc $::env(SDC)
  read_spef $spef

  # Drivers that reach no load (the tree's dummy loads) carry no parasitics and are passed over.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set loads 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      if {[$others next] ne $pin} {
        incr loads
      }
    }
    $others finish
    if {$loads} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    puts "clock report failed: [llength $unannotated] drivers with loads lack parasitics in $spef, first [lrange $unannotated 0 4]"
    exit 1
  }
}

# Arrivals are read from the timer only once it has been updated
sta::worst_slack -max
