source flow/common/load.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
read_views
read_db $::env(IN)
read_sdc $::env(SDC)
set prefix $::env(SPEF_PREFIX)

# EXTRACTION
# The platform's rules hold one nominal model. Sign-off takes the slow corner at 1.12 and the fast corner at 0.88
# times its capacitance, and so does this stage.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $prefix.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${prefix}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef ${prefix}_fast.spef

# REPORT
foreach corner $corner_names {
  read_spef -corner $corner ${prefix}_$corner.spef
}
stage_report $::env(STAGE)
