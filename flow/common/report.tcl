# Slow-corner setup and fast-corner hold after a stage, with its area figures
proc stage_report {stage} {
  set file $::out/$stage.timing.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]

  set summary [format "%s: cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%, setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (fast)" \
    $stage $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    $setup_wns $setup_tns $hold_wns]
  puts $summary

  set channel [open $file w]
  puts $channel $summary
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $file
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_tns >> $file
}
