source flow/common/load.tcl
source flow/phase_detector/setup.tcl
source flow/phase_detector/route.tcl
set ::clock_tree_built 1
read_views
read_db $::env(IN)
read_sdc $::env(SDC)
foreach corner $corner_names {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/phase_detector/padding_sites.tcl
set reach [expr {round($::env(PADDING_REACH) * $dbu)}]

# EXTRACTED AND ESTIMATED ENDS
# A move's new wires are judged by the change that placement estimates of the whole layout show, added to the ends
# on the extracted wires.
foreach name $::env(PADDING_PORTS) {
  set extracted($name) [output_window [get_ports $name]]
}
source flow/common/rc.tcl
estimate_parasitics -placement
foreach name $::env(PADDING_PORTS) {
  set estimated($name) [output_window [get_ports $name]]
}

# TRIALS
# Each padding cell of the output, with each master of its kind, on the nearest free sites away from its own
foreach name $::env(PADDING_PORTS) {
  set port [get_ports $name]
  lassign $extracted($name) hold setup
  lassign $estimated($name) estimated_hold estimated_setup
  set best [list [expr {min($hold, $setup) + 0.002}]]
  foreach inst [padding_chain $port] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set home [list [$box xMin] [$box yMin] [$inst getOrient]]
    foreach kind $padding_kinds {
      if {$master ni $kind} continue
      foreach other $kind {
        set place [padding_site $inst $other $reach 1]
        if {$place eq ""} continue
        place_padding $inst $other $place
        estimate_parasitics -placement
        lassign [output_window $port] trial_hold trial_setup
        place_padding $inst $master $home
        set trial_hold [expr {$hold + $trial_hold - $estimated_hold}]
        set trial_setup [expr {$setup + $trial_setup - $estimated_setup}]
        puts [format "padding trial %s %s %s at %s: hold %.3f setup %.3f ns" $name [$inst getName] $other $place \
          $trial_hold $trial_setup]
        if {min($trial_hold, $trial_setup) > [lindex $best 0]} {
          set best [list [expr {min($trial_hold, $trial_setup)}] [$inst getName] $other $place $trial_hold $trial_setup]
        }
      }
    }
  }
  if {[llength $best] > 1} {
    lassign $best worse inst other place trial_hold trial_setup
    puts [format "padding move %s %s %s %s hold %.3f setup %.3f" $inst $other $place $name $trial_hold $trial_setup]
  }
}
