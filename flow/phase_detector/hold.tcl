source flow/common/load.tcl
source flow/phase_detector/setup.tcl
set ::clock_tree_built 1
load_stage $::env(IN)
source flow/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc hold_figures {label} {
  estimate_parasitics -placement
  puts [format "%s: hold WNS %.3f ns (fast) at %d endpoints, setup WNS %.3f ns TNS %.2f ns (slow)" $label \
    [sta::worst_slack -min -corner fast] [sta::endpoint_violation_count min] [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow]]
}

proc instance_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Gives every instance made since the snapshot the prefix, so that later scripts can find them by name
proc rename_new {block before prefix} {
  set count 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst rename ${prefix}[incr count]
      dict incr masters [[$inst getMaster] getName]
    }
  }
  puts "$prefix: $count cells, $masters"
  return $count
}

hold_figures "loop padding, func"

# SCAN ENABLE
# scan_en is held at 0 by the func constraints, and repair_design skips a constant net, so its SCE pins were never
# buffered. The case is lifted while scan_en is repaired, and stays lifted through hold repair so that the shift
# paths into SCD are padded too.
unset_case_analysis [get_ports scan_en]
hold_figures "cts, scan_en free"
set before [instance_names $block]
repair_design -slew_margin 10 -cap_margin 10
rename_new $block $before scan_enable_
detailed_placement

# HOLD REPAIR
# Only delay cells and small buffers pad hold, and they get the hold_ prefix. repair_timing -libraries takes
# whole libraries and chose outside a list of cells, so the other buffers are set dont_use for the repair.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2}
set other_buffers {}
foreach cell [get_lib_cells {sg13g2_buf_* sg13g2_dlygate*}] {
  if {[get_name $cell] ni $hold_cells} {
    lappend other_buffers [get_name $cell]
  }
}
set other_buffers [lsort -unique $other_buffers]
hold_figures "scan_en buffered"

set before [instance_names $block]
set_dont_use $other_buffers
repair_timing -hold -hold_margin 0.05 -setup_margin 0.02 -max_buffer_percent 10
unset_dont_use $other_buffers
set hold_count [rename_new $block $before hold_]
detailed_placement
check_placement -verbose
hold_figures "hold repaired, scan_en free"

# SUPPLY PINS
global_connect

# HOLD AREA
# The loop-port padding is hold fixing too, so it counts against the same budget.
set cell_area 0.0
set hold_area 0.0
set pad_area 0.0
set pad_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold_* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  } elseif {[string match loop_pad_* [$inst getName]]} {
    set pad_area [expr {$pad_area + $area}]
    incr pad_count
  }
}
set hold_share [expr {100 * ($hold_area + $pad_area) / $cell_area}]
puts [format "hold cells: %d, %.0f um2; loop-port padding: %d, %.0f um2; together %.2f%% of %.0f um2 standard-cell area" \
  $hold_count $hold_area $pad_count $pad_area $hold_share $cell_area]

# The hold budget is a share of the standard-cell area at each level.
set hold_limit 8.0
if {[info exists ::env(HOLD_AREA_LIMIT)]} {
  set hold_limit $::env(HOLD_AREA_LIMIT)
}
if {$hold_share >= $hold_limit} {
  puts [format "hold cells over budget: %.2f%% against %.2f%%" $hold_share $hold_limit]
  exit 1
}

# REPORT
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
stage_report hold

write_db $out/hold.odb
