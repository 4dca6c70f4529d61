source flow/common/load.tcl
load_stage $::env(IN)
estimate_parasitics -placement

# VIEWS FOR THE TOP
# One corner a session, so that each Liberty view keeps its own corner's delays.
set corner [lindex $corner_names 0]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/phase_slice.lef
}
write_timing_model -library_name phase_slice_$corner $out/phase_slice_$corner.lib
