source flow/common/load.tcl

set table $::env(TABLE)
set budget [expr {[info exists ::env(HOLD_BUDGET)] ? $::env(HOLD_BUDGET) : 8.0}]

proc fail {message} {
  puts "hold table $::level: $message"
  exit 1
}

# READ
if {![file readable $::env(IN)]} {
  fail "cannot read database $::env(IN)"
}
if {[catch {load_stage $::env(IN)} message]} {
  fail "cannot load $::env(IN): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CAUSES
# Each endpoint takes the first cause that it matches, in this order, and a hold cell's area is split
# equally among the endpoints that it reaches.
set causes {{clk_fab crossings} {SRAM pins} scan {loop port} {ADC capture} other}
set planned(phase_slice) {{} 1.5 1.5 {} 0.5 1.0}
set planned(phase_detector) {1.0 1.5 1.0 2.5 {} 1.0}

proc clock_names {pins} {
  set names {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
  }
  return [lsort -unique $names]
}

proc endpoint_cause {pin start_clocks from_adc} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    switch -glob $name {
      loop_* { return {loop port} }
      scan_* { return scan }
      default { return other }
    }
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin lib_pin_name]

  # A hardened slice, judged by its pin. Its table port drives the table SRAM's port B with no register between.
  if {![string match sg13g2_* $master] && ![string match RM_* $master]} {
    switch -glob $pin_name {
      table_* { return {SRAM pins} }
      scan_in* { return scan }
      adc_* { return {ADC capture} }
      default { return other }
    }
  }

  set end_clocks [clock_names [get_pins -of_objects $cell -filter "is_register_clock"]]
  if {("clk_fab" in $start_clocks && "clk_dsp" in $end_clocks) || ("clk_dsp" in $start_clocks && "clk_fab" in $end_clocks)} {
    return {clk_fab crossings}
  }
  if {[string match RM_* $master]} {
    return {SRAM pins}
  }
  if {$pin_name eq "SCD"} {
    return scan
  }
  if {[string match u_loop_port.* [get_name $cell]]} {
    return {loop port}
  }
  if {$from_adc || [llength [lsearch -all -inline $end_clocks clk_adc*]]} {
    return {ADC capture}
  }
  return other
}

# HOLD CELLS BY NAME
# An ECO's hold repair names its cells with a prefix of its own (NEW_HOLD_PREFIX). They are counted with the
# others and again on their own.
set prefixes {hold_ loop_pad_}
set new_prefix [expr {[info exists ::env(NEW_HOLD_PREFIX)] ? [string trim $::env(NEW_HOLD_PREFIX)] : ""}]
if {$new_prefix ne ""} {
  lappend prefixes $new_prefix
}

proc hold_cell {name} {
  foreach prefix $::prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# STANDARD-CELL AREA
# Macros and physical-only cells (fill, decap, tap, antenna diodes) are left out. Every delay cell must carry
# a hold prefix, so that hold cells named otherwise are not left out of the table unseen.
set cell_area 0.0
set cell_count 0
set hold_insts {}
set unnamed_delays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$inst getName]
  if {[hold_cell $name]} {
    lappend hold_insts [list $name $area]
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    lappend unnamed_delays $name
  }
}
if {$cell_area == 0.0} {
  fail "no standard cells in $::env(IN)"
}

# TRACE
# Forward from each hold cell's output through further hold cells and logic to the timing endpoints,
# and back from its input to the startpoints for their clocks.
foreach cause $causes {
  foreach group {all new} {
    set cause_area($group,$cause) 0.0
    set cause_endpoints($group,$cause) {}
    set cause_cells($group,$cause) {}
  }
}
set unended {}
foreach entry $hold_insts {
  lassign $entry name area
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
  set inputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction==input"]
  # An output that drives nothing is its own endpoint to the timer, so only input pins and ports count.
  set endpoints {}
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
        lappend endpoints $pin
      }
    }
  }
  if {[llength $endpoints] == 0} {
    lappend unended $name
    continue
  }

  set starts {}
  if {[llength $inputs]} {
    set starts [get_fanin -to $inputs -startpoints_only -flat]
  }
  set start_clocks [clock_names $starts]
  set from_adc 0
  foreach start $starts {
    if {[$start is_top_level_port] && [string match adc* [get_full_name $start]]} {
      set from_adc 1
    }
  }

  if {[string match loop_pad_* $name]} {
    set shares [lrepeat [llength $endpoints] {loop port}]
  } else {
    set shares {}
    foreach pin $endpoints {
      lappend shares [endpoint_cause $pin $start_clocks $from_adc]
    }
  }
  set groups all
  if {$new_prefix ne "" && [string first $new_prefix $name] == 0} {
    lappend groups new
  }
  foreach cause $shares pin $endpoints {
    foreach group $groups {
      set cause_area($group,$cause) [expr {$cause_area($group,$cause) + $area / [llength $shares]}]
      dict set cause_endpoints($group,$cause) [get_full_name $pin] 1
      dict set cause_cells($group,$cause) $name 1
    }
  }
}

# TABLE
# Rows of the cells of the ECO's prefix alone follow the level's rows, marked new.
proc group_rows {group label_prefix cells total_area} {
  global causes planned level cause_area cause_cells cause_endpoints cell_area budget
  set rows {}
  set endpoints {}
  foreach cause $causes plan $planned($level) {
    set endpoints [dict merge $endpoints $cause_endpoints($group,$cause)]
    lappend rows [list $level $label_prefix$cause [dict size $cause_cells($group,$cause)] \
      [dict size $cause_endpoints($group,$cause)] [format %.1f $cause_area($group,$cause)] \
      [format %.3f [expr {100 * $cause_area($group,$cause) / $cell_area}]] [expr {$group eq "all" ? $plan : ""}]]
  }
  lappend rows [list $level ${label_prefix}total $cells [dict size $endpoints] [format %.1f $total_area] \
    [format %.3f [expr {100 * $total_area / $cell_area}]] [expr {$group eq "all" ? [format %.1f $budget] : ""}]]
  return $rows
}

set total_area 0.0
set new_area 0.0
set new_cells 0
foreach entry $hold_insts {
  lassign $entry name area
  set total_area [expr {$total_area + $area}]
  if {$new_prefix ne "" && [string first $new_prefix $name] == 0} {
    set new_area [expr {$new_area + $area}]
    incr new_cells
  }
}
set total_share [expr {100 * $total_area / $cell_area}]

set rows [group_rows all "" [llength $hold_insts] $total_area]
lappend rows [list $level "standard cells" $cell_count "" [format %.1f $cell_area] 100.000 ""]
if {$new_prefix ne ""} {
  lappend rows {*}[group_rows new "new " $new_cells $new_area]
}

set lines [list "level,cause,cells,endpoints,area_um2,share_pct,planned_pct"]
set text_format "%-15s %-18s %6s %9s %10s %8s %9s"
puts [format $text_format level cause cells endpoints "area um2" "share %" "planned %"]
foreach row $rows {
  lappend lines [join $row ,]
  puts [format $text_format {*}$row]
}
if {$new_prefix ne ""} {
  puts "hold table $level: the rows marked new count the cells named $new_prefix* alone, which the rows above include"
}

set channel [open $table w]
puts $channel [join $lines \n]
close $channel

# VERDICT
set failed 0
foreach name $unended {
  puts "hold table $level: $name reaches no timing endpoint"
  set failed 1
}
if {[llength $hold_insts] == 0} {
  puts "hold table $level: no cell named [join [lmap prefix $prefixes {string cat $prefix *}] { or }]"
  set failed 1
}
if {[llength $unnamed_delays]} {
  puts "hold table $level: [llength $unnamed_delays] delay cells without a hold prefix, first [lrange $unnamed_delays 0 4]"
  set failed 1
}
if {$total_share >= $budget} {
  puts [format "hold table %s: hold cells %.3f%% of standard-cell area, budget %.1f%%" $level $total_share $budget]
  set failed 1
}
exit $failed
