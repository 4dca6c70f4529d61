source flow/common/load.tcl
source flow/eco1/common.tcl
set ::clock_tree_built 1
read_views
read_db $::env(IN)
read_sdc $::env(SDC)
foreach corner $corner_names {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
source flow/common/rc.tcl
puts [format "figures %s %s: setup WNS %.3f ns (slow), %.3f ns (fast), hold WNS %.3f ns (slow), %.3f ns (fast)" \
  $::env(STEP) $::env(MODE) [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
