source flow/common/load.tcl
source flow/$level/setup.tcl
source flow/$level/route.tcl
set ::clock_tree_built 1
read_views
read_db $::env(IN)
read_sdc $::env(SDC)
source flow/common/report.tcl
foreach corner $corner_names {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

set block [ord::get_db_block]
set_routing_layers -signal Metal2-$route_top_layer -clock Metal2-$route_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc eco_figures {label} {
  puts [format "%s: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %d slew, %d capacitance misses" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_figures "routed"

# SNAPSHOT
# Each instance's master and place, so that the nets of every changed cell can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# On the extracted wires of the routed layout, scaled as sign-off scales them. The margins cover the
# difference between this extraction and sign-off's own.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# SLEW AND CAPACITANCE AT PINS
# repair_design sees wire-load estimates here (EST-0027), so the misses that the extracted wires show are mended
# one by one: a buffer beside each load pin over its slew limit, and one beside each driver over its load limit.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
with_output_to_variable report_text {
  report_check_types -max_slew -max_capacitance -violators -corner slow
}
set pin_fixes 0
set section ""
foreach line [split $report_text \n] {
  if {[string match "max slew*" $line]} { set section slew }
  if {[string match "max capacitance*" $line]} { set section capacitance }
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} continue
  incr pin_fixes
  if {[get_property $pin direction] eq "input"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [pin_location $pin] \
      -buffer_name eco_pin_$pin_fixes -net_name eco_pin_net_$pin_fixes
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location [pin_location $pin] \
      -buffer_name eco_pin_$pin_fixes -net_name eco_pin_net_$pin_fixes
  }
  puts "eco: $section miss at [get_full_name $pin] gets eco_pin_$pin_fixes"
}

set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2}
set other_buffers {}
foreach cell [get_lib_cells {sg13g2_buf_* sg13g2_dlygate*}] {
  if {[get_name $cell] ni $hold_cells} {
    lappend other_buffers [get_name $cell]
  }
}
set other_buffers [lsort -unique $other_buffers]
set hold_before [dict create]
foreach inst [$block getInsts] {
  dict set hold_before [$inst getName] 1
}
set_dont_use $other_buffers
repair_timing -hold -hold_margin 0.02 -setup_margin 0.05 -max_buffer_percent 1
unset_dont_use $other_buffers
set count 0
foreach inst [$block getInsts] {
  if {![dict exists $hold_before [$inst getName]]} {
    $inst rename hold_eco_[incr count]
  }
}
puts "hold_eco_: $count cells"
detailed_placement

# CHANGED NETS
# Wires of every net on a new, resized or moved cell are destroyed, so that the router routes them afresh.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets rerouted"
global_route -end_incremental

# ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
set route_args [list -output_drc $out/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $out/eco_antennas_$round.rpt]} {
    break
  }
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fill_cells
  detailed_route {*}$route_args
}
check_antennas -report_file $out/eco_antennas.rpt
global_connect

write_db $out/final.odb
write_def $out/final.def
