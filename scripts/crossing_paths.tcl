source flow/common/kit.tcl

# DESIGN
# A placed or routed level is read from its database; a netlist is linked from NETLISTS with the slice's Liberty.
if {[info exists ::env(IN)]} {
  source flow/common/load.tcl
  load_stage $::env(IN)
} else {
  set corner [lindex $corner_names 0]
  read_liberty $cell_libs($corner)
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
  foreach lib [split [string trim [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]]] {
    read_liberty $lib
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(LEVEL)
  read_sdc $::env(SDC)
}
if {[info exists ::env(EXTRA)]} {
  source $::env(EXTRA)
}

# PATHS BETWEEN THE CLOCKS
# Every setup path between two unrelated clocks must end under a set_max_delay, and no hold check may remain.
set failed 0
foreach pair [split $::env(PAIRS) ,] {
  lassign [split $pair :] from to
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint]
    set bounded 0
    set timed 0
    set endpoints {}
    foreach end $ends {
      set start [get_full_name [[[$end path] start_path] pin]]
      set endpoint [get_full_name [$end pin]]
      dict set endpoints $endpoint 1
      if {[$end is_path_delay]} {
        set kind bounded
        incr bounded
      } else {
        set kind clocks
        incr timed
      }
      puts [format "path %s>%s %s %s %s %s %.4f" $from $to $delay $kind $start $endpoint [expr {[$end slack] * 1e9}]]
    }
    puts [format "crossing %s>%s %s: %d paths to %d endpoints, %d bounded, %d timed by the clocks" \
      $from $to $delay [llength $ends] [dict size $endpoints] $bounded $timed]
    if {$timed > 0 || ($delay eq "min" && [llength $ends] > 0)} {
      set failed 1
    }
  }
}

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
foreach line [split [string trim $report] \n] {
  puts "check_setup $line"
}

if {$failed} {
  puts "crossing paths: FAIL"
  exit 1
}
puts "crossing paths: PASS"
