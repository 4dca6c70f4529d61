source flow/common/load.tcl
source flow/phase_slice/setup.tcl
set ::clock_tree_built 1
load_stage $::env(IN)
source flow/common/report.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# SHIFT-MODE HOLD
# In shift mode one scan_clk reaches both trees, so the clk_adc flops and the clk_dsp synchronizers' first
# stages meet flop to flop with no logic between them. The shift constraints span the clk_adc leg's delay over
# both corners, and the cells made here carry the hold stage's prefix.
puts [format "shift before: hold WNS %.3f ns (fast) %.3f ns (slow) at %d endpoints" \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow] [sta::endpoint_violation_count min]]

set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2}
set other_buffers {}
foreach cell [get_lib_cells {sg13g2_buf_* sg13g2_dlygate*}] {
  if {[get_name $cell] ni $hold_cells} {
    lappend other_buffers [get_name $cell]
  }
}
set other_buffers [lsort -unique $other_buffers]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_dont_use [lsort -unique $other_buffers]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.5 -max_buffer_percent 2
set count 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename hold_shift_[incr count]
  }
}
puts "hold_shift_: $count cells"
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "shift after: hold WNS %.3f ns (fast) %.3f ns (slow) at %d endpoints, setup WNS %.3f ns (slow)" \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow] [sta::endpoint_violation_count min] \
  [sta::worst_slack -max -corner slow]]
write_db $out/hold.odb
